# Tone-map builder top, scan shift mode

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 1.2 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test pins
# Hold the chains in shift, with resets and clock gates under scan control.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Core clock ports and chains 0 to 17
set core_inputs [get_ports {eq_valid eq_sop eq_eop eq_data[*] tm_ready}]
set core_outputs [get_ports {eq_ready tm_valid tm_data[*] tm_map[*] tm_beat[*] tm_last}]
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 8.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 8.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# AHB clock ports and chain 18
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn scan_in[18]}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq scan_out[18]}]
set_input_delay {*}$fabric -max 8.0 $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max 8.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# Clock domain crossings
# No chain crosses between clk and hclk, and the functional crossings through
# the bridge synchronizers are not exercised while shifting. Keep them bounded
# to one shift period and drop the hold checks.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Asynchronous inputs
# zc_in enters a two-stage synchronizer on clk and has no hold requirement.
# Bound its wire to one shift period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports zc_in]
set_false_path -hold -from [get_ports zc_in]
# rst_n is held inactive while shifting. Its assertion reaches the reset
# pins directly in test mode, so bound it to one shift period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
