# After floorplan

# Place pins
source $::env(PART_FLOW)/pins.tcl

# Swap flops to scan flops
# This stays ahead of the power grid, after which scan_replace is known to crash on IHP.
source $::env(PROJECT_ROOT)/scripts/scan_swap.tcl
