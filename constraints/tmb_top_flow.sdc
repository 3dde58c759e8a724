# Tone-map builder top, implementation constraints

# Read the functional constraints with the test pins left free
set ::flow_test_pins_free 1
source $::env(TOP_FUNC_SDC)

# Test pins
set test_pins [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival clk] -max 1.74 $test_pins
set_input_delay {*}[at_mean_arrival clk] -min 0.0 $test_pins

# Data slew
# The library allows 2.5 ns, which leaves weak drivers on long strip wires.
set_max_transition 0.75 [current_design]

# Partition outputs
# No hold exception from the partitions: the flow's logs show each corner's own
# view loaded (read_liberty -corner fast .../tmb_part_fast.lib), and a session
# loaded like the flow read the same fast-corner hold at the partition outputs
# as one with the fast corner alone (0.101 ns on make_signoff_2's tree,
# runs/top_cts_4.rst). The views are written one corner per session.
