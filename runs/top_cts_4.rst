Top clock tree: the early chain-end register, and the flow's hold exception
============================================================================

Two changes to the top's flow at commit ``58a63d0``, each tried on the
clock-tree stage before ``make signoff`` ran with them.

The early port register
-----------------------

``make_signoff_2`` failed the top's ``clocks`` and ``slack`` checks on one
register, the end of scan chain 17 in the collector::

   port_skew/func/slow_1p08V_125C/clk  0.557 ns (at most 0.5),
     u_collector.g_lane[0].u_lane.entry[57]$_DFFE_PP_/CLK at 2.831, mean 3.388
   output_hold/func/fast_1p32V_m40C  -0.026 ns,
     u_collector.g_lane[0].u_lane.entry[57]$_DFFE_PP_/Q to scan_out[17]

Read on that run's routed database, the register sits behind two clock gates:
the collector's block gate, then a synthesized gate (``_12163_``, an
``sg13g2_slgcp_1``) about 1.1 mm west of it, which the tree builder fed from a
leaf buffer of the collector branch and whose own subtree is three levels
deep. It is the only port register in that subtree. Every other output held
at least 0.15 ns of hold at the fast corner in the same sign-off.

``flow/tmb_top/port_register_clock.tcl`` now runs in the top's POST_CTS_TCL
after the partition trunk and the scan port buffers, ahead of timing repair.
It collects the flip-flops within a few cells of every ``clk`` port (scan ports
0 to 17 included), and each one more than ``PORT_REGISTER_EARLY`` (0.3 ns)
ahead of their mean arrival at the slow corner gets one cell on its own clock
pin: an ``sg13g2_buf_2`` first, then ``sg13g2_dlygate4sd1_1``, ``_sd2_1`` and
``_sd3_1`` in its place while it stays early. Registers behind the mean are
only counted.

Trial: the clock-tree stage alone (``make top-orfs-do-4_1_cts``) on a copy of
``make_signoff_2``'s placed top and partition views, on 4 threads::

   partition_clock: 5 delay buffers on the trunk, 0 ahead of the strips, partition registers at 3.990 ns, top registers at 3.985 ns (slow)
   port_register_clock: 537 port registers, mean 3.993 ns, 1 early and 0 late by more than 0.30 ns (slow)
   port_register_clock: u_collector.g_lane\[0\].u_lane.entry\[57\]$_DFFE_PP_ at 3.426 ns, sg13g2_buf_2 on its clock pin
   port_register_clock: u_collector.g_lane\[0\].u_lane.entry\[57\]$_DFFE_PP_ at 3.540 ns, sg13g2_dlygate4sd1_1 on its clock pin
   port_register_clock: u_collector.g_lane\[0\].u_lane.entry\[57\]$_DFFE_PP_ at 3.646 ns, sg13g2_dlygate4sd2_1 on its clock pin
   port_register_clock: 537 port registers, mean 3.994 ns, 0 early and 0 late by more than 0.30 ns (slow)

So the register was 0.566 ns early already at the tree stage, on placement
parasitics, as at sign-off (0.557 ns), and ends within 0.3 ns of the mean
behind one ``sg13g2_dlygate4sd2_1``. The repair that follows in the same stage
matched ``make_signoff_2``'s: 788 hold endpoints and 1,010 hold buffers
(787 and 1,009 there), setup -0.236 ns at ``_12163_/GATE`` before global
routing's repair (-0.236 ns there). The routed result is in ``make_signoff_3``.

The flow's hold exception from the partitions
---------------------------------------------

``constraints/tmb_top_flow.sdc`` kept the partitions' outputs out of the flow's
hold repair (``set_false_path -hold -from`` each ``tmb_part``) on the stated
cause that, with both corners loaded, the flow applies the slow view's timing
at the fast corner. The flow's own log of the clock-tree stage of
``make_signoff_2`` shows each corner's own view loaded::

   read_liberty -corner slow .../build/part/views/tmb_part_slow.lib
   read_liberty -corner fast .../build/part/views/tmb_part_fast.lib

The views themselves are written one corner per session (``make part-views``),
and the fast view's clock-to-output is about 1.35 ns against the slow view's
3.06 ns at the smallest load. A session loaded as the flow loads (``define_corners
slow fast`` and both views) and one with the fast corner alone then reported
hold from the partitions at the fast corner on ``make_signoff_2``'s
``4_cts.odb`` with the functional constraints. Both gave the same three worst
paths, ``u_part2/tmo_data[3]``, ``[13]`` and ``[14]`` into the collector, at
+0.101, +0.102 and +0.106 ns, and the same +0.312 ns into the partitions.

The stated cause is therefore not present with these views, and the exception
is removed. The flow's own hold repair now covers the partition outputs with
``HOLD_SLACK_MARGIN``; ``partition_hold.tcl`` still adds its repair at the
partition inputs with the fast corner alone. In the trial above the repair met
one more hold endpoint than before (788 against 787), which is within what the
new clock cell changes.

Not shown here: whether the exception had hidden anything on earlier views,
which were not kept.
