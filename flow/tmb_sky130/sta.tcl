# sky130 reference timing at ss, 1.60 V, 100 C

set out $::env(SKY130_OUT)
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref

read_liberty $lib_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $lib_dir/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_verilog $out/tmb_top.v
link_design tmb_top
read_sdc constraints/tmb_sky130.sdc

# Derate the memories, which have only a typical view
set_timing_derate -early 0.90 -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/sta_setup.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $out/sta_hold.txt
report_worst_slack -max -digits 3 > $out/sta_summary.txt
report_tns -digits 3 >> $out/sta_summary.txt
report_worst_slack -min -digits 3 >> $out/sta_summary.txt
puts [exec cat $out/sta_summary.txt]
