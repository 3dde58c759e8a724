# After global routing

# Repair again after antenna repair
# Its diodes and jumpers come after the stock repair, and they lengthened long read-data nets from
# the west banks by up to 1.5 ns, so slew, capacitance and timing are repaired once more. The
# limits get 20% of margin, because extraction read long nets up to 11% over them.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Report what is left
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
check_antennas
global_connect
