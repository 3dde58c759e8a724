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
# With both corners loaded, OpenSTA applies the slow view's clock tree path
# of the partition at the fast corner as well, and reads hold at the partition
# outputs about 1.2 ns worse than it is. Keep those paths out of the flow's
# hold repair. partition_hold.tcl repairs them with the fast corner alone.
if {![info exists ::flow_one_corner]} {
  set_false_path -hold -from [get_cells -filter "ref_name == tmb_part" *]
}
