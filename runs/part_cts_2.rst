Partition clock tree, second run
================================

The second tree is the first one with the read clocks moved ahead of their
capture registers after the tree was built. ``post_cts.tcl`` printed::

   post_cts: u_banks.g_bank[0].u_ram.u_macro/B_CLK 2.724 to 2.295 ns on delaynet_29_clk, capture from 2.667 ns, input slack 5.920 ns
   post_cts: u_banks.g_bank[1].u_ram.u_macro/B_CLK 2.573 to 2.270 ns on delaynet_16_clk, capture from 2.665 ns, input slack 5.037 ns
   post_cts: u_banks.g_bank[2].u_ram.u_macro/B_CLK 2.688 to 2.295 ns on delaynet_29_clk, capture from 2.665 ns, input slack 5.974 ns
   post_cts: u_banks.g_bank[3].u_ram.u_macro/B_CLK 2.756 to 2.355 ns on delaynet_2_clk, capture from 2.671 ns, input slack 5.172 ns
   post_cts: u_loading_memory.u_ram.u_macro/A_CLK 2.717 to 2.200 ns on delaynet_14_clk, capture from 2.542 ns, input slack 6.735 ns

The loading memory's old chain (five delay buffers) lost its last load and
was removed. Arrivals are at the slow corner with the 5% late derate. The
read path went from +0.97 to +1.36 ns, and hold repair needed 166 buffers
instead of 217.

========== ============ ============ ============ ============
Corner     Setup, run 1 Setup, run 2 Hold, run 1  Hold, run 2
========== ============ ============ ============ ============
slow       +0.870 ns    +0.879 ns    +0.046 ns    +0.039 ns
fast       +2.466 ns    +2.466 ns    +0.032 ns    +0.034 ns
========== ============ ============ ============ ============

``make part-clock PART_CLOCK_STAGE=4_cts`` gave, without derates:

========== ============ ============ ============ ============
Corner     Flop skew    Flop mean    Memory min   Memory max
========== ============ ============ ============ ============
slow       0.352 ns     2.580 ns     2.101 ns     2.629 ns
typical    0.356 ns     1.740 ns     1.453 ns     1.768 ns
fast       0.339 ns     1.260 ns     1.076 ns     1.284 ns
========== ============ ============ ============ ============

The memories' latest pin is a write clock (bank 3 ``A_CLK``). The clock
report was also run on the placed database, where it must refuse the
unbuilt tree, and it did::

   Error: clock_report.tcl, 35 clock_report: no tree in 3_place, 39 clock nets over 8 sinks: {clk (58)} {gclk (900)} {_11640_ (23)} {_11641_ (23)} {_11642_ (23)}
   make: *** [Makefile:57: part-clock] Error 1

Slack is from placement parasitics. The total insertion delay of about
2.6 ns at the slow corner comes from the gated tree's depth of 9 to 10
levels and was not reduced in this run.
