# Partition views for the top

set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
array set lib_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# Load the partition with one corner only, so that no arc of this view
# carries another corner's delays.
read_db $::env(PART_ODB)
read_liberty $platform/lib/sg13g2_stdcell_$lib_corner($corner).lib
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master] && $master ni $masters} {
    lappend masters $master
    read_liberty $sram_libs/${master}_$sram_corner($corner).lib
  }
}
puts "part_views: [llength [[ord::get_db_block] getInsts]] instances, memories: $masters"

# Read the partition constraints without their port drivers, because
# write_timing_model would fold the driving cell into every input arc.
set sdc $views/tmb_part_$corner.sdc
set source [open $::env(PART_SDC)]
set target [open $sdc w]
while {[gets $source line] >= 0} {
  if {![regexp {^\s*set_driving_cell\M} $line]} { puts $target $line }
}
close $source
close $target
read_sdc $sdc

# Read the extracted wires of a routed partition, or estimate them once cells are placed
set stage [file rootname [file tail $::env(PART_ODB)]]
set spef [file rootname $::env(PART_ODB)].spef
source $platform/setRC.tcl
if {[file exists $spef]} {
  source [file dirname [file dirname [info script]]]/corner_rc.tcl
  read_corner_spef $spef $::env(CORNER)
} elseif {[regexp {^[3-6]_} $stage]} {
  estimate_parasitics -placement
}
if {[regexp {^[4-6]_} $stage]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Write the views
write_timing_model -library_name tmb_part_$corner $views/tmb_part_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/tmb_part.lef
}
puts "part_views: wrote $corner view of $stage"
