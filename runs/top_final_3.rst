Top rebuilt on the second partition release
===========================================

The partition was released again with hold buffers of its own. Its abstract
now reaches 12.815 to 890.545 um on every layer, against 11.855 to 887.52 um
before, and its slow view gives a clock tree path of 2.19 to 3.52 ns, against
1.64 to 2.47 ns. The sample inputs ask up to 1.81 ns of hold at the slow
corner. The top was therefore rebuilt from synthesis (variant ``p2``).

With the trunk alone, the partitions' registers would have sat about 0.9 ns
after the top's. ``partition_clock.tcl`` now delays either side, and here put
9 buffers ahead of the strips' tree::

   partition_clock: 0 delay buffers on the trunk, 9 ahead of the strips,
   partition registers at 3.772 ns, top registers at 3.720 ns (slow)

The flow constraints time ``scan_en`` and ``test_mode`` at the functional
period with 1.74 ns outside, which the new partition's scan enable tree
missed by 1.4 ns, and the repair after the tree spent its time there. Sign-off
never times these pins at that period (case analysis in ``func``, 40 ns in
``shift``), so ``post_cts.tcl`` now drops their setup checks after the tree.
``scan_port_buffers.tcl`` buffered ``scan_in[18]`` and ``scan_out[18]``.

============= ============ ============ ============ ============
Stage         func setup   func hold    shift setup  shift hold
              (slow)       (fast)       (slow)       (fast)
============= ============ ============ ============ ============
Placement     +0.525       +0.141       +27.405      +0.141
Clock tree    -0.240       +0.100       +26.426      +0.100
Global route  -0.036       +0.058       +26.324      +0.058
============= ============ ============ ============ ============

The clock-tree setup miss (TNS -4.062 ns) is again ``tm_ready`` into the
collector. The one-corner hold repair added 196 buffers, the flow's own 225.
Global route found no overflow, the diodes went to 680 partition inputs and
396 gates, and the antenna repair added 20 jumpers and 7 diodes.

Clock insertion after the tree, placement estimates without derates:

============== ============= ============= ============= ==============
Corner         ``clk`` mean  ``clk`` skew  Partition regs  All ``clk``, skew
============== ============= ============= ============= ==============
slow           3.559 ns      0.357 ns      3.728 ns      0.424 ns
typical        2.409 ns      0.271 ns      2.508 ns      0.279 ns
fast           1.777 ns      0.225 ns      1.819 ns      0.225 ns
============== ============= ============= ============= ==============

The router ended with no violation after 16.6 minutes and found no antenna
violation afterwards. The rebuild took 31 minutes from synthesis to the
merged GDS on 4 threads, reports included. The signal wiring is 1.687 m with
154,864 vias, and the top holds 23,403 cells (fill excluded, 422,846 um2).

============= ============ ============ ============ ============
Final         func setup   func hold    shift setup  shift hold
============= ============ ============ ============ ============
slow          +0.274       +0.359       +26.637      +0.360
fast          +2.520       +0.100       +29.014      +0.100
============= ============ ============ ============ ============

============== ============= ============= ============== ==============
Corner         ``clk`` mean  ``clk`` skew  Partition regs All ``clk``, skew
============== ============= ============= ============== ==============
slow           3.244 ns      0.342 ns      3.555 ns       0.578 ns
typical        2.106 ns      0.237 ns      2.342 ns       0.419 ns
fast           1.493 ns      0.185 ns      1.663 ns       0.314 ns
============== ============= ============= ============== ==============

The partitions' registers end 0.31 ns after the top's at the slow corner on
the extracted layout, where the estimate after the tree had them 0.05 ns
apart. The ``hclk`` skew is 0.045 ns. The project's checks pass on the merged
GDS and the database and fail as they must on the bad inputs::

   check_tm2: 6_final.gds, 101 TopMetal2 polygons, widest line 4.800 um
   check_tm2: 0 parts wider than 5.0 um
   check_channels: PASS, every channel within 30.0 um
   check_tm2: FAIL 2 edge pairs under 5.0 um beside a line wider than 5.0 um over more than 50.0 um
   check_channels: FAIL channel u_part0 to u_part1 is 39.760 um

Slack is from one-corner sessions with the flow's extracted SPEF. Sign-off
passed every timing, layout, logic and lvs check that was run on this layout
(``top_signoff_1.rst``). drc, power, ir, gatesim, mutants, goals, faults and
record have not run on it.
