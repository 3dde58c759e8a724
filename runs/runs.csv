run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit_or_note
part_synth_1,tmb_part,synthesis,,,,,,209625,13974 cells with buffers; 12994 without; 2110 flops; 44 clock gates
part_place_1,tmb_part,detailed placement,1.191,0.000,-0.212,0,,264674,slow corner; ideal clocks; hold unrepaired before the tree; fast corner +2.677 / -0.087
sky130_synth_1,tmb_sky130,synthesis,-0.804,-102.488,-0.601,,,,47811 cells; 12.5 ns at ss 1.60 V 100 C; no wires; typical-only memory view (estimate)
top_place_1,tmb_top,detailed placement,0.294,0.000,0.148,,,371500,func slow setup / fast hold; ideal clocks; partition views from its clock-tree database; 20380 cells
part_cts_1,tmb_part,clock tree,0.870,0.000,0.032,,,,stock macro balancing; read clocks up to 0.09 ns after capture; 217 hold buffers; placement parasitics
part_grt_1,tmb_part,global route,0.218,0.000,0.031,0,,304333,first tree; layer reserve and input diodes; 103 antenna diodes; not routed in detail
part_cts_2,tmb_part,clock tree,0.879,0.000,0.034,,,,read clocks 0.3 ns ahead of capture; 166 hold buffers; flop skew 0.352 ns slow
part_grt_2,tmb_part,global route,0.221,0.000,0.033,0,,303085,slow setup and fast hold on global-route parasitics; routed in detail
part_route_1,tmb_part,detailed route and final,1.042,0.000,-0.091,0,0,303128,router clean; hold misses at bank A_DIN and cfg_data registers; hold margin raised to 0.15 ns
part_grt_3,tmb_part,global route,-1.585,-27.948,0.120,0,,312759,hold margin 0.15 ns; 646 hold buffers at the tree; antenna repair after the stock repair broke the bank 1 write data; not routed in detail
top_place_2,tmb_top,detailed placement,0.521,0.000,0.148,,,374708,func slow setup / fast hold; ideal clocks; final partition views; 21072 cells
top_cts_1,tmb_top,clock tree,-0.098,-0.443,0.101,,,412141,func slow setup / fast hold with one corner each; placement parasitics; tree split by strip and partition trunk; final partition views
top_grt_1,tmb_top,global route,-0.039,-0.178,0.031,0,,418275,func slow setup / fast hold on global-route parasitics; 1085 partition diodes; routed in detail
part_signoff_1,tmb_part,sign-off,0.889,,-0.067,0,0,,first layout; drc lvs routing power ir pass; hold at bank A_DIN; 333.8 fF and 2.758 ns slew; scan_out unbuffered; 250.9 ps clock slew at active_q
part_grt_4,tmb_part,global route,-0.096,-0.096,0.150,0,,,root gate fixed; enable register clocked with the gate missed its port budget; second repair after antenna repair; not routed in detail
part_grt_5,tmb_part,global route,0.120,0.000,0.139,0,,315265,root gate held at the pin; enable register on its own clock buffer; 723 hold buffers; routed in detail
part_route_5,tmb_part,detailed route and final,0.397,0.000,-0.158,0,0,,router clean; hold misses on scan paths into the ungated configuration registers; nominal RC
part_eco_1,tmb_part,final with hold repair,0.458,0.000,0.044,0,0,316361,19 hold buffers on the extracted layout; all signal nets routed again; nominal RC
top_final_1,tmb_top,detailed route and final,0.248,0.000,-0.044,0,0,418319,func slow setup / fast hold on the flow's SPEF; ctl_active hold at two partitions; sign-off slack -0.053; first routed partition views
top_final_2,tmb_top,detailed route and final,0.326,0.000,0.076,0,0,424397,hold margin 0.3 ns at partition inputs; sign-off slack passed on the first routed partition views; no GDS (partition GDS replaced)
part_signoff_2,tmb_part,sign-off,0.496,,0.003,0,0,316361,SIGNOFF FAIL; slack drc lvs routing pass; open: test_mode unread; scan_out[0-2] unbuffered; no runs/signoff.csv row
check_flat_timing_1,tmb_top,flat final,0.496,0.000,-0.613,,,,top 6_final with partition sign-off export; registers and memories only; hold misses top to partition at every corner (fast -0.290); partition clocked 1.77 ns after the input stage at slow
top_cts_2,tmb_top,clock tree,-0.240,-4.062,0.100,,,415352,second partition release; 9 delay buffers ahead of the strips; scan_en setup dropped after the tree; placement parasitics
top_grt_2,tmb_top,global route,-0.036,-0.040,0.058,0,,422846,second partition release; func slow setup / fast hold on global-route parasitics; routed in detail
top_final_3,tmb_top,detailed route and final,0.274,0.000,0.100,0,0,422846,second partition release; func slow setup / fast hold on the flow's SPEF; GDS merged with the partition's second GDS
part_signoff_3,tmb_part,sign-off,0.581,,-0.019,0,0,316391,variant rev2 with buffered scan outputs; 27 checks pass; one slew pin (bank 1 A_DIN[20]) and 2 hold endpoints at the fast corner
part_eco_2,tmb_part,final with hold repair (trial),-0.149,,0.049,0,,,variant eco3 on part_signoff_3's routed database; repair_design on the extracted SPEF left A_DIN[20] at 1.577 ns; sign-off --only timing
make_signoff_1,tmb_part,sign-off,0.575,,0.050,0,0,317175,make signoff at b9b5f2f from a clean checkout; 26 checks pass; A_DIN[20] slew 0.666 ns open; stale hold row
make_signoff_1,tmb_top,sign-off,0.225,,0.068,0,0,427121,make signoff at b9b5f2f from a clean checkout; 23 checks pass; gatesim from a random start; hclk clock slew 305 ps; scan_out[18] unbuffered
check_flat_timing_2,tmb_top,flat final,0.469,0.000,0.050,,,,make signoff at b9b5f2f; registers and memories; pass at every corner and mode
part_eco_3,tmb_part,sign-off,0.573,,0.029,0,0,317232,variant eco4: ECO splits the slew-failing net halfway; SIGNOFF PASS (30 checks); 4 threads
check_idle_power_2,tmb_top,idle power,,,,,,,layout of make_signoff_1; top activity from the RTL SAIF; 47.2% idle and 47.3% sound against 15% (estimate)
make_signoff_1,tmb_sky130,synthesis and timing,-0.804,,-0.601,,,,make signoff at b9b5f2f; 47788 cells by sign-off's count; no wires; typical-only memory view (estimate)
top_cts_3,tmb_top,clock tree,0.061,0.000,0.099,,,,variant hclk2 on make_signoff_1's partition views; hclk synchronizers moved to the AHB slave; every scan port buffered; core chains 1651 and 1652; hclk skew 0.051 ns typical
top_route_4,tmb_top,detailed route and final,0.657,0.000,-0.029,0,0,,variant hclk2; sign-off --only timing; hclk slew and port buffers pass; scan hop south to north misses hold by 29 ps; clk port skew 0.573 ns
sky130_synth_2,tmb_sky130,synthesis and timing,-0.804,-102.488,-0.601,,,507769,48068 cells; 11871 flops; 357 clock gates; no wires; typical-only memory view (estimate)
make_signoff_2,tmb_part,sign-off,0.397,0.000,0.080,,0,298770,make signoff at 0e94d18; FAIL on bank 0 A_DIN[10] slew 0.618 ns only; utilization 53.4%; gate simulation passes
part_eco_4,tmb_part,ECO and sign-off,0.434,0.000,0.077,,0,298790,ECO stage of bc1b1fd on make_signoff_2's routed database (variant eco5); SIGNOFF PASS 29 checks
make_signoff_2,tmb_top,sign-off,0.053,0.000,-0.026,,0,370197,make signoff at 0e94d18 finished with the diode-name fix; 26 checks pass; output hold at scan_out[17] and port skew 0.557 ns at one register; levels
make_signoff_2,tmb_top,idle power,,,,,,,check-idle-power on the final netlists: 12.4% in IDLE and 12.8% in SOUND without traffic against 15% (7.45 and 7.69 mW against 60.3 mW; typical corner; estimate)
top_cts_4,tmb_top,clock tree,-0.236,,0.100,,,,58a63d0 clock-tree stage on make_signoff_2 placement; chain-end register at scan_out[17] 0.566 ns early gets sg13g2_dlygate4sd2_1; 1010 hold buffers; hold exception from partitions removed (same fast hold in two-corner and one-corner sessions)
hold_margins_1,both,hold gap analysis,,,,,,,make_signoff_2 build at the fast corner: global route to extraction at 0.88 C; partition near-critical worst -0.222 ns (ECO covers); ECO gap -0.064 ns; top -0.178 ns (scan_out[17]) else -0.140 ns; partition pins -0.372 ns from placement; margins kept
make_signoff_3,tmb_part,sign-off,0.434,0.000,0.077,,0,298792,make signoff at 58a63d0 in one piece; SIGNOFF PASS 28 checks (lock not applicable in a clone); utilization 53.4%
make_signoff_3,tmb_top,sign-off,0.390,0.000,0.045,,0,367594,make signoff at 58a63d0; every design check passes; verdict FAIL only on three stale pending rows (removed in 415d967); port skew 0.429 ns; output hold +0.111 ns
make_signoff_3,tmb_top,idle power,,,,,,,check-idle-power after both sign-offs: 12.0% in IDLE and 12.4% in SOUND against 15% (7.18 and 7.43 mW against 59.7 mW; typical corner; estimate)
mutants_2,tmb_top,bench checks,,,,,,,tb/tmb_port_check.sv in scripts/run_bench.sh: memory read-and-write and clock-gate SCE checks; wrapper-level mutants 21 and 23 fail 12 and 14 of 14 ihp runs; clean runs pass on both mappings and from 10 random starts; sign-off mutant score unchanged (bench may not look inside)
release_1_0,tmb_part,sign-off,0.434,0.000,0.077,,0,298792,make signoff at 415d967 (release 1.0) in one piece; SIGNOFF PASS 28 checks; signoff run --release SIGNOFF PASS 30 checks; every figure equal to make_signoff_3
release_1_0,tmb_top,sign-off,0.390,0.000,0.045,,0,367594,make signoff at 415d967 (release 1.0); SIGNOFF PASS 29 checks; signoff run --release SIGNOFF PASS 31 checks; every figure equal to make_signoff_3
release_1_0,tmb_top,idle power,,,,,,,check-idle-power in the release run: 12.0% in IDLE and 12.4% in SOUND against 15% (typical corner; estimate); make signoff ended signoff: PASS
mutants_3,tmb_top,bench checks,,,,,,,release 1.0 survivors traced: 1 and 4 equivalent (proved on the sky130 mapping); 25 94 107 equivalent at the ports (reasoned); bound checks in scripts/run_bench.sh catch 8 22 25; sign-off scores unchanged (top 26/30 and 18/20; partition 29/30)
ci_install_1,all,ci,,,,,,,.ci/run at 0ac45f4 with HOME empty and the time package removed: installed time and passed (7 stages) in 1798 s beside other runs
release_1_0_1,tmb_part,sign-off,0.434,0.000,0.077,,0,298792,make signoff at d19c559 (release 1.0.1) in a clone next to the project; SIGNOFF PASS 29 checks with lock compared; signoff run --release SIGNOFF PASS 30 checks; every figure equal to release_1_0
release_1_0_1,tmb_top,sign-off,0.390,0.000,0.045,,0,367594,make signoff at d19c559 (release 1.0.1); SIGNOFF PASS 30 checks with lock compared; signoff run --release SIGNOFF PASS 31 checks; every figure equal to release_1_0; hand-off SDC plain and timed equal to sign-off
release_1_0_1,tmb_top,idle power,,,,,,,check-idle-power in the release run: 12.0% in IDLE and 12.4% in SOUND against 15% (typical corner; estimate); make signoff ended signoff: PASS after 12154 s
ci_release_1_0_1,all,ci,,,,,,,.ci/run at d19c559 with HOME empty: 7 stages passed in 3774 s at nice 19 beside the release build
clock_power_1,both,clock power,,,,,,,release 1.0.1 layout (d19c559) measured by scripts/clock_power.py: clock 6.53 of 7.18 mW in IDLE and 23.51 of 59.74 mW at full load (typical; estimate); partition insertion 2.604 mean 3.009 max slow; 65 of 100 partition delay buffers behind no gate
part_cts_3,tmb_part,clock tree,,,,,,,trials x1 to x7 on release 1.0.1's placement; kept x7: mean insertion 2.970 to 2.133 ns slow after the tree; tree estimate 9.581 to 6.646 mW a partition (all running; typical; estimate)
top_cts_5,tmb_top,clock tree,,,,,,,trials x1 to x3 on release 1.0.1's placement and views; kept x3: tree estimate 18.178 to 12.813 mW (all running); a 0.2 ns global-route hold margin stopped at RSZ-0060 (x2)
tree_revision_1,tmb_part,sign-off,0.152,0.000,0.104,,0,294132,commit 6ac21aa built stage by stage in the project's build folder (not a release); SIGNOFF PASS 29 checks after the ECO stage was made again (first sign-off failed antenna and a bank input slew); utilization 52.5%; insertion slow mean 1.970 max 2.348 skew 0.736 ns; power 5.40 mW
tree_revision_1,tmb_top,sign-off,-0.077,-0.077,0.096,,0,372683,commit 6ac21aa; SIGNOFF FAIL on slack alone (setup -0.077 ns at u_collector.u_gate enable from u_sequencer.state[0]); 29 checks passed; port skew 0.389 ns; clock-pin slew 111 ps; power 27.7 mW; IR 0.44 mV
hold_margins_2,both,hold gap,,,,,,,make hold-gap on tree_revision_1: near-critical loss from global route to sign-off 0.140 ns at the top (0.117 in release 1.0.1 by the same method) and 0.132 ns in the partition; top hold at sign-off +0.096 ns after the ECO stage; into the partitions +0.306 ns with 0.4 ns uncertainty
top_eco_1,tmb_top,ECO stage,0.346,0.000,0.106,,,,trials on tree_revision_1's routed top: the flow's SPEF read at nominal capacitance where sign-off reads 1.12x slow and 0.88x fast; eco1 (sign-off's capacitance; setup repair below 0.1 ns) -0.062 ns at sign-off; eco3 (11-buffer rebuffer chain removed; setup below 0.3 ns) +0.346 / +0.106 ns (sign-off timing checks only)
release_1_1,tmb_part,sign-off,0.333,0.000,0.119,,0,295254,commit 9579649 (partition stages from the first pass at 310e13c/64f971d with the same inputs); make signoff in a clone next to the project; SIGNOFF PASS 29 checks; --release PASS 30; utilization 52.7%; insertion slow mean 2.032 max 2.375 skew 0.592 ns; power 5.43 mW; IR 0.44 mV
release_1_1,tmb_top,sign-off,0.506,0.000,0.112,,0,368635,commit 9579649; first pass failed clocks (169 ps clock-pin slew) and check-handoff; ECO stage onwards made again in the same clone; SIGNOFF PASS 30 checks; port skew 0.321 ns; clock-pin slew 129 ps; power 27.9 mW; IR 0.86 mV; flat setup +0.506 hold +0.084
hold_margins_3,both,hold gap,,,,,,,recorded in release_1_1.rst (Hold margins); make hold-gap on release_1_1: ECO stage's extraction to sign-off near-critical loss 0.105 ns (partition) and 0.045 ns (top) against the 0.12 ns margin; global route to sign-off 0.148 and 0.144 ns
rtl_change_3,tmb_top,RTL change,,,,,,,interrupt masked while a command is pending; slot loaded with lock on the accepting edge; core-released hclk synchronizer and bridge response without reset; +test=ahb and +test=slot_timer fail on 9edae55 and pass on 70b07a1; crossings unlisted/func fails on the old RTL's synthesis netlist and passes on the new
release_1_2,tmb_part,sign-off,0.333,0.000,0.119,,0,295254,commit 003dcad (partition flow at 9edae55 with the same inputs); layout identical to release_1_1; SIGNOFF PASS 29 checks; --release PASS 30; utilization 52.7%; insertion slow mean 2.032 max 2.375 skew 0.592 ns; power 5.43 mW; IR 0.44 mV
release_1_2,tmb_top,sign-off,0.470,0.000,0.077,,0,370216,commit 003dcad; top laid out again from synthesis; make signoff's top-signoff failed drc/lvs/levels while the partition's sign-off was re-run; re-run SIGNOFF PASS 31 checks; --release PASS 32; port skew 0.433 ns; clock-pin slew 107 ps; power 27.8 mW; IR 0.54 mV; flat setup +0.470 hold +0.109; idle 6.8% and 7.2% (estimate)
hold_margins_4,both,hold gap,,,,,,,recorded in release_1_2.rst; make hold-gap on release_1_2: ECO stage's extraction to sign-off near-critical loss 0.105 ns (partition) and 0.056 ns (top) against the 0.12 ns margin; global route to sign-off 0.148 and 0.122 ns
antenna_gds_1,tmb_part,GDS antenna rule,,,,,,,release 1.2's partition flow built again at 5d3cba0 (8 threads); scripts/antenna_gds.py: 74 markers on 16 gate shapes of 8 memory inputs; worst cumulative ratio 260.4 on Metal3 (bank 0 port A address pins); recorded in antenna_1.rst
antenna_1_first,tmb_part,sign-off,-0.022,-0.022,0.098,,0,,commit e9f3c99 (diodes at memory pins); GDS antenna rule 0 markers; SIGNOFF FAIL on slack alone: cfg_wr to u_root_enable.u_flop/D after an ECO hold delay cell; first top built on it: GDS antenna rule 24 markers on one net at 200.2 (wire10901/A)
antenna_1,tmb_part,sign-off,0.213,0.000,0.098,,0,297576,ECO stage of 2224732 on the first pass's routed database; make signoff at 4f001fc; SIGNOFF PASS 29 checks; --release PASS 30; GDS antenna rule 0 markers; 630 diodes; utilization 52.8%; port skew 0.394 ns; power 5.44 mW; IR 0.45 mV
antenna_1,tmb_top,sign-off,0.568,0.000,0.070,,0,371861,commit 4f001fc; top from synthesis; SIGNOFF PASS 31 checks; --release PASS 32; GDS antenna rule 0 markers; port skew 0.452 ns; clock-pin slew 112 ps; power 27.8 mW; IR 0.45 mV; flat setup +0.740 hold +0.094
hold_margins_5,both,hold gap,,,,,,,recorded in antenna_1.rst; make hold-gap on antenna_1: ECO stage's extraction to sign-off near-critical loss 0.118 ns (partition) and 0.061 ns (top) against the 0.12 ns margin; global route to sign-off 0.147 and 0.153 ns
