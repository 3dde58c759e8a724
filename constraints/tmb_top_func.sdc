# Tone-map builder top, functional mode

# Clocks
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name hclk -period 10.0 [get_ports hclk]
set_clock_uncertainty -setup 0.261 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.3 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test pins
# The flow constraints leave both pins free, so that scan_en gets a buffer
# tree and the shift paths get hold repair.
if {![info exists ::flow_test_pins_free]} {
  # Hold scan shift and test mode off, so that the scan multiplexers, reset
  # bypass and clock gate test enables take their functional values.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Equalizer stream
set eq_inputs [get_ports {eq_valid eq_sop eq_eop eq_data[*]}]
set_input_delay {*}$core -max 3.5 $eq_inputs
set_input_delay {*}$core -min 0.0 $eq_inputs
set_output_delay {*}$core -max 3.5 [get_ports eq_ready]
set_output_delay {*}$core -min 0.0 [get_ports eq_ready]

# Tone-map stream
set tm_outputs [get_ports {tm_valid tm_data[*] tm_map[*] tm_beat[*] tm_last}]
set_input_delay {*}$core -max 4.3 [get_ports tm_ready]
set_input_delay {*}$core -min 0.0 [get_ports tm_ready]
set_output_delay {*}$core -max 4.3 $tm_outputs
set_output_delay {*}$core -min 0.0 $tm_outputs

# AHB-Lite slave and interrupt
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]
set_input_delay {*}$fabric -max 5.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 5.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# AHB reset
# The AHB system releases hresetn on an hclk edge, so its release is timed
# for recovery and removal like an AHB input.
set_input_delay {*}$fabric -max 5.0 [get_ports hresetn]
set_input_delay {*}$fabric -min 0.0 [get_ports hresetn]

# Scan chains
# Chains 0 to 17 are clocked by clk and chain 18 by hclk. They stay timed in
# this mode with a fifth of the period outside, as in shift.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 1.74 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 1.74 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max 2.0 [get_ports {scan_in[18]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[18]}]
set_output_delay {*}$fabric -max 2.0 [get_ports {scan_out[18]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[18]}]

# Clock domain crossings
# The bridge crosses between clk and hclk by a request and acknowledge pair
# through two-stage synchronizers, with address and data held stable until
# acknowledged. Bound each crossing to one core period so that held data
# settles before the synchronized request, and drop the hold checks.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Asynchronous inputs
# zc_in enters a two-stage synchronizer on clk and has no hold requirement.
# Bound its wire to one core period.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports zc_in]
set_false_path -hold -from [get_ports zc_in]
# rst_n is asserted asynchronously and released through the clk reset
# synchronizer, the only logic that it reaches. Bound its assertion to one core
# period.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
