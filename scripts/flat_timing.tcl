# Flat timing of the top with its partitions

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
puts "flat_timing: $mode at $corner"

# Read the cells and memories of the corner
set sram_corner [string map {m40C m55C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
foreach memory {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${memory}_$sram_corner.lib
}

# Link the top over the partition netlist
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design tmb_top

# Read the extracted wires of both levels
read_spef $::env(FLAT_TOP_SPEF)
set partitions [get_cells -filter "ref_name == tmb_part" *]
if {[llength $partitions] != 4} {
  error "flat_timing: [llength $partitions] tmb_part instances in the top netlist"
}
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(FLAT_PART_SPEF)
}
report_parasitic_annotation

# Read the mode's constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Report the worst paths and endpoints
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end

# Summarize paths between registers and memories
# Port paths are left to the top's own sign-off. Their budgets count from the mean clock arrival of
# the top's registers, and a flat session would average the partitions' later registers in as well.
proc internal_slack {side} {
  set worst 1e30
  set total 0.0
  set count 0
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    if {[[get_property $end startpoint] is_top_level_port] || [[$end pin] is_top_level_port]} {
      continue
    }
    set slack [sta::time_sta_ui [$end slack]]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
    incr count
  }
  return [list $worst $total $count]
}

lassign [internal_slack max] setup setup_tns setup_count
lassign [internal_slack min] hold hold_tns hold_count
puts [format "flat_timing: %s %s ports included setup WNS %.3f hold WNS %.3f" \
  $mode $corner [worst_slack -max] [worst_slack -min]]
puts [format "flat_timing: %s %s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f endpoints %d %d" \
  $mode $corner $setup $setup_tns $hold $hold_tns $setup_count $hold_count]
