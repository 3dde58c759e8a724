Partition global route, third run
=================================

This run raised the hold margin of every repair from 0.03 to 0.15 ns, after
the first extracted layout missed hold at the banks' write data. The clock
tree stage then added 646 hold buffers instead of 166, and the repair at
global routing ended with setup met::

   repair_timing -setup_margin 0.0 -hold_margin 0.15 -repair_tns 100 -verbose
   final |       0 |       3 | ... |    0.041 |        0.0 |        0.0 |      0 | u_banks.g_bank\[1\].u_ram.u_macro/A_DIN[21]
   [INFO RSZ-0032] Inserted 110 hold buffers.

The stock antenna repair runs after that repair. It added 19 jumpers and
119 diodes, and setup at the slow corner then read -1.585 ns (TNS
-27.9 ns) on global-route parasitics::

   [INFO GRT-0302] Inserted 19 jumpers for 18 nets.
   [INFO GRT-0015] Inserted 119 diodes.
   u_banks.g_bank[1].u_ram.u_macro/A_DIN[25] (RM_IHPSG13_2P_512x32_c2_bm_bist)   11.45   13.03   -1.58 (VIOLATED)

The worst paths start at the read-data registers of bank 1, which stand at
the bank's ``DOUT`` pins 650 um north of the accumulate logic. One of them,
``u_banks.bank_data[48]``, drove 390 fF with 1.99 ns of slew. The first
layout had the same net shape and its sign-off run found a neighbour,
``bank_data[54]``, at 333.8 fF against the limit of 300 fF. A new hook after
global routing now repeats repair_design, with 20% of margin on slew and
capacitance, and repair_timing on the final global route.

The margins were first given to the whole flow (``SLEW_MARGIN`` and
``CAP_MARGIN``). Placement then buffered some scan paths, and the CI
floorplan check could trace only 197 of the 527 flops of chain 1::

   check_floorplan: FAIL chain 1 runs from scan_in[1] to scan_out[1] through 197 flip-flops
   check_floorplan: FAIL all 2110 scan flip-flops lie on a chain (1779 traced)

The margins were therefore kept out of placement. The same run showed two
clock faults that the sign-off run of the first layout had also reported.
The tree builder had moved the root gate to the middle of its loads
(446, 733 um), and it had clustered the gate's enable register with
configuration registers 1.35 mm away, which gave 250.9 ps of clock slew at
the typical corner (limit 150 ps). The gate is now fixed before the tree.
This run was not routed in detail.
