# After floorplan

# Limit data slew for the flow's repairs
# The library allows 2.5 ns. A trial left a gate enable from rst_n on a weak cell with 2.1 ns of
# slew over a long wire, and setup fell from +0.02 ns at global route to -0.31 ns once extracted.
# Repair aiming 0.3 ns higher instead overflowed global routing. Sign-off keeps the library's limit.
set_max_transition 0.75 [current_design]

# Place pins
source $::env(PART_FLOW)/pins.tcl

# Swap flops to scan flops
# This stays ahead of the power grid, after which scan_replace is known to crash on IHP.
source $::env(PROJECT_ROOT)/scripts/scan_swap.tcl
