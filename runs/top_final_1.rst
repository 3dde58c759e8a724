First routed top
================

The first routed ``tmb_top`` (variant ``base``) was built on the routed
partition's final views and merged with its GDS. The detailed router ended
clean after 26 minutes on 4 threads, and two rounds of antenna repair added
8 diodes::

   [INFO DRT-0199]   Number of violations = 0.
   Took 750 seconds: detailed_route ...
   [INFO ANT-0002] Found 0 net violations.

The signal wiring is 1.69 m with 153,725 vias. TopMetal1 carries 84 um of it
and TopMetal2 none. Fill uses ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only.

Slack by stage, each mode and corner timed in a session of its own, with
placement estimates up to the tree, global-route estimates at global route,
and the flow's extracted SPEF at the end:

============= ============ ============ ============ ============
Stage         func setup   func hold    shift setup  shift hold
              (slow)       (fast)       (slow)       (fast)
============= ============ ============ ============ ============
Placement     +0.521       +0.148       +27.468      +0.148
Clock tree    -0.098       +0.101       +26.568      +0.101
Global route  -0.039       +0.031       +26.627      +0.031
Final         +0.248       -0.044       +26.914      -0.044
============= ============ ============ ============ ============

Hold at the slow corner stayed above +0.09 ns and setup at the fast corner
above +2.3 ns throughout. The final hold misses are the root gate enable of
two partitions (TNS -0.055 ns)::

   0.200    1.190 v u_input_stage.ctl_active[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
   0.009    1.200 v u_part2/ctl_active (tmb_part)
   0.765    1.243   library hold time
           -0.044   slack (VIOLATED)

``ctl_active`` feeds the partition's root clock gate, whose view asks 0.74 ns
of hold at the fast corner. The one-corner repair after the tree had left it
0.1 ns, but with extracted wires the top's registers arrived 0.33 ns earlier
than the estimate at the fast corner and the partitions' clock pins only
0.18 ns earlier. The fix is a
larger hold margin at the partition inputs in ``partition_hold.tcl`` (0.3 ns
instead of 0.1 ns, by a hold uncertainty of 0.25 ns on the partitions' clock
pins in that session only). The second run, ``top_final_2.rst``, has its
result.

Clock insertion and skew on the final layout, without derates:

============== ============= ============= ============= ============= =============
Corner         ``clk`` mean  ``clk`` skew  ``hclk`` skew Partition pins Partition regs
============== ============= ============= ============= ============= =============
slow           2.445 ns      0.446 ns      0.040 ns      0.87-0.91 ns  2.904 ns
typical        1.591 ns      0.303 ns      0.031 ns      0.57-0.59 ns  1.914 ns
fast           1.124 ns      0.221 ns      0.025 ns      0.39-0.41 ns  1.361 ns
============== ============= ============= ============= ============= =============

The partitions' own registers (pin arrival plus the view's mean clock tree
path) sit 0.46 ns after the mean of the top's ``clk`` registers at the slow
corner and 0.24 ns at the fast corner. The trunk has no delay buffers and
cannot be made faster without a shorter route to the outer partitions, so
the balance that ``partition_clock.tcl`` aims at is not reached.

The project's own layout checks pass on this layout::

   check_tm2: 6_final.gds, 101 TopMetal2 polygons, widest line 4.800 um
   check_tm2: 0 parts wider than 5.0 um
   check_channels: u_part0 to u_part1 29.760 um, rows offset 0.000 um
   check_channels: PASS, every channel within 30.0 um

Each fails as it must on a bad input: ``check_tm2.py`` finds 2 edge pairs
4.000 um apart beside two 6 um lines, and ``check_channels.py`` reports a
channel of 39.760 um with ``u_part1`` moved 10 um east.

Global route took 3.6 minutes, the clock tree 0.7 minutes, extraction and
reports 1.9 minutes and the GDS merge 11 seconds.
