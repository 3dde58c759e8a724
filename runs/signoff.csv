name,figure,value
tmb_part,bench_symbol_cycles,256
tmb_part,bench_tonemap_cycles,1092
tmb_part,cell_area_um2,316391
tmb_part,core_area_um2,1.23946e+06
tmb_part,die_area_um2,1.3243e+06
tmb_part,excepted_endpoints,0
tmb_part,exceptions,4
tmb_part,hold_slack_ns,-0.019016
tmb_part,period_ns,8.695
tmb_part,power_mw,9.78442
tmb_part,setup_slack_ns,0.581255
tmb_part,synth_cells,13974
tmb_part,timed_endpoints,10534
tmb_part,wire_length_um,1.03965e+06
