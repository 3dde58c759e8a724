Partition detailed route and final, first run
=============================================

Detailed routing of the second global route took 19 minutes on 8 threads.
The first route converged in 13.5 minutes, antenna repair then found 7 nets
and added 8 diodes, and the second route cleared the patch::

   [INFO DRT-0199]   Number of violations = 5400.
   [INFO DRT-0199]   Number of violations = 0.
   Took 813 seconds: detailed_route ...
   [INFO GRT-0012] Found 7 antenna violations.
   [INFO GRT-0015] Inserted 8 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The routed wire is 1,003 mm long (263 mm on Metal2, 290 on Metal3, 381 on
Metal4, 68 on Metal5) with 124,725 vias, and nothing is routed on TopMetal1.
Fill placed 59,034 cells. The final stage extracted the layout and wrote
``6_final.gds`` with both memories merged in 2 minutes.

On the extracted layout (``make part-report PART_STAGE=6_final``, nominal
RC at both corners) setup improved, as expected after extraction, but hold
failed at both corners:

========== ============ =========== ============ ===========
Corner     Setup WNS    Setup TNS   Hold WNS     Hold TNS
========== ============ =========== ============ ===========
slow       +1.042 ns    0           -0.091 ns    -0.334 ns
fast       +2.306 ns    0           -0.053 ns    -0.386 ns
========== ============ =========== ============ ===========

The misses are the banks' write data (``A_DIN``) and the ``cfg_data`` port
registers of ``u_config``::

   u_banks.g_bank[3].u_ram.u_macro/A_DIN[19] (RM_IHPSG13_2P_512x32_c2_bm_bist)    3.37    3.28   -0.09 (VIOLATED)
   u_config.data_q[2]$_DFF_P_/D (sg13g2_sdfrbpq_1)    1.08    1.06   -0.02 (VIOLATED)

The worst one starts at ``u_sample_pipe.write_power[19]``, clocked at
2.209 ns, and ends at bank 3's ``A_CLK``, clocked at 2.607 ns, where the
memory's own hold time is 0.807 ns at the slow corner. Global routing had
read +0.053 ns (slow) and +0.033 ns (fast) with a repair margin of 0.03 ns,
so extraction moved hold by 0.09 to 0.14 ns. The margin was raised to
0.15 ns and the flow was run again from the clock tree. The clock report on
this layout:

========== ============ ============ ============ ============
Corner     Flop skew    Flop mean    Memory min   Memory max
========== ============ ============ ============ ============
slow       0.374 ns     2.390 ns     1.907 ns     2.483 ns
typical    0.233 ns     1.560 ns     1.257 ns     1.616 ns
fast       0.190 ns     1.088 ns     0.882 ns     1.128 ns
========== ============ ============ ============ ============

A full sign-off run was started on this layout and stopped once the hold
misses were known. Its function checks had by then failed ``bench`` and
``coverage`` on the reset test (``test=reset``), and ``structure`` on the
unread ``test_mode`` input. Both are outside the layout.
