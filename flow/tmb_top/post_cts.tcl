# Port budgets after the clock tree

# Read the constraints again so that at_mean_arrival measures the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
