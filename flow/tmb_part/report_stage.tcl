# Stage timing and congestion report

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(PART_STAGE)
load_design $stage.odb $stage.sdc
if {[string index $stage 0] >= 4} {
  set ::clock_tree_built 1
}
source $::env(PART_SDC)
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  source $::env(FLOW_ROOT)/corner_rc.tcl
  read_corner_spef $::env(RESULTS_DIR)/$stage.spef
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set report $::env(REPORTS_DIR)/part_$stage.rpt

# Summarize slack by corner
set summary {}
foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_scene [sta::find_scene $corner] $side]
    set total [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]
    lappend summary [format "%-5s %-5s wns %7.3f ns  tns %9.3f ns" $corner $check \
      [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
  }
}
puts [join $summary "\n"]

# Write the worst paths
set channel [open $report w]
puts $channel [join $summary "\n"]
close $channel
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -format end >> $report
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -format end >> $report
report_checks -path_delay max -scenes slow -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -scenes slow -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay max -scenes slow -from [all_inputs] -group_path_count 3 -digits 3 >> $report
report_checks -path_delay max -scenes slow -to [all_outputs] -group_path_count 3 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "report_stage: wrote $report"

# Estimate congestion by global routing a copy
if {[info exists ::env(PART_CONGESTION)] && $::env(PART_CONGESTION) eq "1"} {
  source $::env(FASTROUTE_TCL)
  global_route -congestion_report_file $::env(REPORTS_DIR)/part_${stage}_congestion.rpt -allow_congestion -verbose
}
