# sky130 reference timing at ss, 1.60 V, 100 C

set out $::env(SKY130_OUT)
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd

# Read the kit's views and the netlist
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $lib_dir/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_liberty $lib_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $lib_dir/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_verilog $out/tmb_top_flat.v
link_design tmb_top
read_sdc constraints/tmb_sky130.sdc

# Buffer the high-fanout nets without placement
# The reset and enable trees come out of synthesis unbuffered, so the netlist alone reads tens of
# nanoseconds of false slack. Wires are not estimated.
set_dont_use [get_lib_cells {*/*lpflow* */*probe*}]
set_max_fanout 16 [current_design]
set_max_transition 1.5 [current_design]
repair_design -pre_placement -buffer_gain 4.0

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/sta_setup.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $out/sta_hold.txt
report_worst_slack -max -digits 3 > $out/sta_summary.txt
report_tns -digits 3 >> $out/sta_summary.txt
report_worst_slack -min -digits 3 >> $out/sta_summary.txt
puts [exec cat $out/sta_summary.txt]
