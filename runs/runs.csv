run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit_or_note
part_synth_1,tmb_part,synthesis,,,,,,209625,13974 cells with buffers; 12994 without; 2110 flops; 44 clock gates
part_place_1,tmb_part,detailed placement,1.191,0.000,-0.212,0,,264674,slow corner; ideal clocks; hold unrepaired before the tree; fast corner +2.677 / -0.087
sky130_synth_1,tmb_sky130,synthesis,-0.804,-102.488,-0.601,,,,47811 cells; 12.5 ns at ss 1.60 V 100 C; no wires; typical-only memory view (estimate)
top_place_1,tmb_top,detailed placement,0.294,0.000,0.148,,,371500,func slow setup / fast hold; ideal clocks; partition views from its clock-tree database; 20380 cells
