# Hand-off Liberty of the partition at one corner

set corner $::env(HANDOFF_CORNER)
set view $::env(HANDOFF_VIEW)
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
puts "handoff_liberty: $view at $corner"

# Read the cells and memories of this corner alone
# With several corners loaded, write_timing_model gives every view the slow clock-to-output.
read_liberty $lib_dir/sg13g2_stdcell_$corner.lib
read_db $::env(HANDOFF_ODB)
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master] && $master ni $memories} {
    lappend memories $master
    read_liberty $sram_dir/${master}_[string map {m40C m55C} $corner].lib
  }
}
puts "handoff_liberty: memories $memories"

# Read the partition constraints without port drivers, with scan_en and test_mode left free
# The top times its own drivers, and a driving cell here would be counted into every arc.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
set ::PART_VIEWS 1
source $::env(HANDOFF_SDC)
# The flow's extraction, with sign-off's capacitance for this corner, as the flow's own views read it
source [file dirname [file dirname [info script]]]/flow/corner_rc.tcl
read_corner_spef $::env(HANDOFF_SPEF) $::env(HANDOFF_ROLE)
set_clock_latency -source 0 [all_clocks]

# Write the view
set lib $::env(HANDOFF_OUT)/$view.lib
write_timing_model -library_name $view $lib
puts "handoff_liberty: wrote $lib"
