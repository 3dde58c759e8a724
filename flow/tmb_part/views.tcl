# Timing views and abstract

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/6_final.odb
puts "views: $corner"

# Read the constraints without drivers
# The top times its own drivers, and a driving cell here would be counted into every arc.
set ::clock_tree_built 1
set ::PART_VIEWS 1
source $::env(PART_SDC)
source $::env(FLOW_ROOT)/corner_rc.tcl
read_corner_spef $::env(RESULTS_DIR)/6_final.spef
set_clock_latency -source 0 [all_clocks]

# Write the Liberty view
set lib $::env(PART_VIEWS_DIR)/tmb_part_$corner.lib
write_timing_model -library_name tmb_part_$corner $lib
puts "views: wrote $lib"

# Write the abstract once
if {$corner eq "slow"} {
  set lef $::env(PART_VIEWS_DIR)/tmb_part.lef
  write_abstract_lef -bloat_occupied_layers $lef
  puts "views: wrote $lef"
}
