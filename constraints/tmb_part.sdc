# Partition constraints

# Pick the mode
# Sign-off names func or shift. The flow gives none and times func with scan_en and test_mode
# free, so that shift paths get hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} else {
  set mode flow
}

# Core clock
if {$mode eq "shift"} {
  create_clock -name clk -period 40.0 [get_ports clk]
  set_clock_uncertainty -setup 1.2 [get_clocks clk]
} else {
  create_clock -name clk -period 8.695 [get_ports clk]
  set_clock_uncertainty -setup 0.261 [get_clocks clk]
}
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test controls
if {$mode eq "func"} {
  # Hold scan off in functional mode, because the tester drives both pins low outside test.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Hold shift on in scan shift mode, so that only the chains and the gates' scan enables are timed.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads like the top's port registers
# The partition's timing views leave the drivers out, because the top times its own.
if {![info exists ::PART_VIEWS]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets
# Every port is registered on both sides, so the wire and buffers outside get 60% of the period.
# rst_n gets 40%, because its tree inside reaches every register. part_id is tied at the top and
# never switches, but it feeds the notch compare directly, so it gets a fixed 2 ns outside shift. scan_en and test_mode settle long before a capture
# clock, so outside shift they get none either and keep only their hold checks. In shift every
# other port has 8 ns.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$mode eq "shift"} {
  set data_budget 8.0
  set reset_budget 8.0
} else {
  set data_budget [expr {0.6 * 8.695}]
  set reset_budget [expr {0.4 * 8.695}]
}
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {rst_n part_id[0] part_id[1] scan_en test_mode}} {
    lappend data_inputs $port
  }
}
set_input_delay {*}$outside -max $data_budget $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_input_delay {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max $data_budget [get_ports part_id*]
} else {
  set_input_delay {*}$outside -max 2.0 [get_ports part_id*]
}
set_input_delay {*}$outside -min 0.0 [get_ports part_id*]
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max $data_budget [get_ports {scan_en test_mode}]
  set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
} else {
  set_input_delay {*}$outside 0.0 [get_ports {scan_en test_mode}]
}
set_output_delay {*}$outside -max $data_budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
