# Top timing at one corner

# Load one corner per session, as sign-off does.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(TOP_CORNER)
set mode $::env(TOP_MODE)
array set lib_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
read_liberty $platform/lib/sg13g2_stdcell_$lib_corner($corner).lib
read_liberty $::env(TOP_VIEWS)/tmb_part_$corner.lib
read_db $::env(TOP_ODB)

source $platform/setRC.tcl
set stage [file rootname [file tail $::env(TOP_ODB)]]

# Take the extracted wires of the final database, the global routes before it
# and the placement before those
set spef [file rootname $::env(TOP_ODB)].spef
if {[file exists $spef]} {
  source [file dirname [file dirname [info script]]]/corner_rc.tcl
  read_corner_spef $spef $corner
} elseif {[regexp {^5_|^6_} $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Time ports against the built tree once there is one
# The wires come first, as in sign-off, because the port budgets refer to the
# register nearest the mean arrival, chosen when the constraints are read.
if {[regexp {^[4-6]_} $stage]} {
  set ::clock_tree_built 1
}
read_sdc $::env(TOP_MODE_SDC)

# Report the corner
set setup [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts [format "report_timing: %s %s %s setup WNS %.3f ns TNS %.3f ns hold WNS %.3f ns TNS %.3f ns" $stage $mode $corner $setup $tns $hold $hold_tns]
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
