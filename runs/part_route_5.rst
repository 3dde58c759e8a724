Partition detailed route, fifth run
===================================

The fifth global route (record part_grt_5) was routed in detail in 19.5
minutes on 8 threads, including the final stage. The first route converged
in 13.5 minutes, antenna repair added 28 diodes on 14 nets, and the second
route cleared the patch::

   [INFO DRT-0199]   Number of violations = 0.
   Took 810 seconds: detailed_route ...
   [INFO GRT-0012] Found 14 antenna violations.
   [INFO GRT-0015] Inserted 28 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Fill placed 55,517 cells. On the extracted layout (nominal RC at both
corners) setup was met and hold was not:

========== ============ =========== ============ ===========
Corner     Setup WNS    Setup TNS   Hold WNS     Hold TNS
========== ============ =========== ============ ===========
slow       +0.397 ns    0           -0.158 ns    -0.560 ns
fast       +2.372 ns    0           -0.079 ns    -0.381 ns
========== ============ =========== ============ ===========

The misses moved from the banks' write data to the scan paths into the
configuration registers::

   u_config.data_q[12]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)    3.31    3.15   -0.16 (VIOLATED)
   abort_q$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)    3.29    3.14   -0.15 (VIOLATED)

The worst runs from ``u_distance.send_index[1]``, clocked at 2.827 ns on the
gated tree, to ``u_config.data_q[12]``, clocked at 3.490 ns on the ungated
tree at the north edge. Global routing had read these paths above the
0.15 ns margin, so the clock wires of the ungated tree came out 0.3 ns slower
once extracted. A hold repair on the extracted layout was added to the final
stage (record part_eco_1).
