Partition global route, fifth run
=================================

This is the run that was routed in detail. The root gate was held at the
clock pin, the enable register got its own clock buffer and the hold margin
was 0.15 ns::

   pre_cts: u_root_gate.u_cell held at 467040 22680
   post_cts: active_q$_DFF_PN0_ gets its own clock buffer, 845 um from its leaf buffer
   [INFO RSZ-0032] Inserted 723 hold buffers.

Global routing finished without overflow at 30.7% of the tracks (61.2% on
Metal2, 6.2% on Metal5). The stock antenna repair added 17 jumpers and 96
diodes, and the second repair after it buffered 18 nets and left one
antenna violation for the detailed router's own repair::

   worst slack max 0.12
   worst slack min 0.15
   [INFO ANT-0002] Found 1 net violations.

``make part-report PART_STAGE=5_1_grt`` on global-route parasitics:

========== ============ =========== ============ ===========
Corner     Setup WNS    Setup TNS   Hold WNS     Hold TNS
========== ============ =========== ============ ===========
slow       +0.120 ns    0           +0.244 ns    0
fast       +2.249 ns    0           +0.139 ns    0
========== ============ =========== ============ ===========

The standard-cell area grew to 315,265 um2 (19,239 cells) from 303,085 um2
in the second run, mostly through the hold buffers.

With the gate held at the pin, the gated tree starts at the south edge and
climbs the whole channel. ``make part-clock PART_CLOCK_STAGE=4_cts`` gave a
mean insertion delay at the flops of 3.336 ns (slow), 2.260 ns (typical) and
1.635 ns (fast), against 2.580, 1.740 and 1.260 ns when the tree builder had
moved the gate to the middle of the channel, and skew of 0.512, 0.325 and
0.328 ns. The extra latency is the price of the gate at the pin. It was not
reduced in this run.
