name,figure,value
tmb_part,bench_symbol_cycles,256
tmb_part,bench_tonemap_cycles,1092
tmb_part,cell_area_um2,297576
tmb_part,core_area_um2,1.23946e+06
tmb_part,die_area_um2,1.3243e+06
tmb_part,excepted_endpoints,0
tmb_part,exceptions,4
tmb_part,hold_slack_ns,0.098027
tmb_part,period_ns,8.695
tmb_part,power_mw,5.44393
tmb_part,setup_slack_ns,0.213356
tmb_part,synth_cells,14032
tmb_part,timed_endpoints,10538
tmb_part,wire_length_um,997088
tmb_top,bench_symbol_cycles,256
tmb_top,bench_tonemap_cycles,1092
tmb_top,cell_area_um2,371861
tmb_top,core_area_um2,6.80228e+06
tmb_top,die_area_um2,7.00899e+06
tmb_top,excepted_endpoints,5138
tmb_top,exceptions,20
tmb_top,hold_slack_ns,0.070292
tmb_top,max_delays_ns,48.695
tmb_top,period_ns,8.695
tmb_top,power_mw,27.8195
tmb_top,setup_slack_ns,0.568238
tmb_top,synth_cells,9905
tmb_top,timed_endpoints,17956
tmb_top,wire_length_um,1.42052e+06
