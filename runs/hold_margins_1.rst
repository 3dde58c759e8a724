Hold margins from the global-route to extraction gap
====================================================

The partition ``tmb_part`` repairs hold after global routing with
``HOLD_SLACK_MARGIN`` (0.15 ns) and again in its ECO stage
(``flow/tmb_part/eco_hold.tcl``) on its own extraction with
``PART_ECO_HOLD_MARGIN`` (0.12 ns). The top ``tmb_top`` repairs after global
routing with ``HOLD_SLACK_MARGIN`` (0.1 ns), and ``flow/tmb_top/partition_hold.tcl``
adds 0.25 ns of hold uncertainty at the partition clock pins on placement
parasitics before that. These figures were set on an earlier clock tree. This
run measures, endpoint by endpoint, how much hold the extracted layout loses
against the view each margin is applied in, on the complete build of
``make_signoff_2``.

A 0.3 ns hold margin at the partition inputs is not in the flow. Neither the
partition's flow scripts nor ``constraints/tmb_part.sdc`` ask hold at the
inputs beyond the clock's 0.05 ns uncertainty, and the history shows none removed. The
only hold figure of 0.3 ns is the note in ``eco_hold.tcl`` that global routing
read hold up to 0.3 ns better than extraction on the scan paths into the
configuration registers. The gap at the partition inputs is given below all the
same, so that such a margin can be sized if it is wanted.

Method
------

Every timing run loads the fast corner alone: ``sg13g2_stdcell_fast_1p32V_m40C.lib``,
with the memories' ``fast_1p32V_m55C`` views in the partition and the build's
``tmb_part_fast.lib`` view at the top. The parasitics are read first and the
constraints after them, as sign-off does, so that ``at_mean_arrival`` chooses
its reference register on the same wires. The partition reads
``constraints/tmb_part.sdc`` with ``::clock_tree_built`` set and no
``SIGNOFF_MODE``, which is how the flow and ``eco_hold.tcl`` read it (scan
enable and test mode free, so that the scan pins are timed). The top reads
``constraints/tmb_top_flow.sdc`` (the functional constraints with the test pins
free) and the ``set_false_path -setup`` from the test pins of ``post_cts.tcl``.
Clocks are propagated. Each run writes the worst hold path of every endpoint
with less than 1.5 ns of slack, and endpoints under 0.6 ns in either of two
runs are compared. The gap is the later slack less the earlier one, so a
negative gap is hold lost.

The global-route view is ``5_1_grt.odb`` with ``estimate_parasitics
-global_routing``. The routes come from the guides stored in the database, so
global routing was not run again. ``5_route.odb`` read the same way gives the
same slacks (hold WNS 0.121 ns in both). The extracted view is ``5_route.odb``
extracted with the platform's ``rcx_patterns.rules`` as ``eco_hold.tcl`` does.
This extraction of ``6_final.odb`` equals the flow's ``6_final.spef`` line for
line past the header.

Sign-off's fast-corner SPEF is the same extraction with ``*C_UNIT 0.88 PF`` in
its header (1.12 at the slow corner), so every wire capacitance counts 12% less
at the fast corner. This is the main reason why sign-off reads hold below the
flow's own extraction. The gaps below are therefore taken against the routed
extraction scaled the same way (``C_UNIT`` set to 0.88). This reproduces
sign-off exactly where the netlist is the same: the top's ``5_route.odb`` read
so gives hold WNS -0.026 ns, as does sign-off's own SPEF on its ``final.odb``.
Sign-off also sets the cut layers' resistances before it extracts (20 ohm for
Via1 to Via4). Extracting ``5_route.odb`` with those set gave the same SPEF
body, so they play no part here.

The netlists match by instance count. The partition's ``5_1_grt.odb`` has 19,463
cells and ``5_route.odb`` 19,477 besides fill (the diodes of detailed routing's
antenna repair). The top has 18,202 and 18,207. The partition's ECO adds 40
more (19,517 in ``6_final.odb``), so its gap is measured from ``5_route.odb``
(the same file as ``5_3_fillcell.odb``, which the ECO extracts) to sign-off's SPEF on ``final.odb``.

Endpoints are grouped by the worst path found at them. In the partition, paths
from input ports come first (``rst_n`` apart), then memory pins, the
configuration registers (``u_config``, split into scan pins and the rest),
the scan pins (SCD, SCE) of other registers, output ports and the rest. No
register in the partition is named as a shadow register. At the top, the
groups are pins of a ``tmb_part`` instance, paths launched in a partition,
scan pins, paths from or to top ports, and the rest. An endpoint counts as near
critical when the earlier view gives it less than 0.3 ns.

Each view was timed by a short OpenROAD script on 4 threads that writes the
worst hold path of every endpoint, and the gaps were taken by a small Python
script. Neither is kept in the repository, since the method above gives them.
Each run takes 10 to 25 s, so every endpoint was timed and none sampled.

Partition
---------

Global route (``5_1_grt.odb``) against the routed extraction at 0.88 C. The last
column is the near-critical minimum against the extraction as the flow reads it
(1.0 C). All figures are in ns.

=========================== ===== ====== ====== ====== ====== ==== ====== ======
Group                       Count Min    1st %  5th %  Median Near Near   Near
                                                                   min    min 1.0
=========================== ===== ====== ====== ====== ====== ==== ====== ======
Data inputs                 254   -0.222 -0.173 -0.147 +0.020 126  -0.222 -0.180
Reset input (``rst_n``)     193   -0.304 -0.099 -0.085 -0.046 18   -0.043 -0.031
Configuration, scan pins    335   -0.173 -0.144 -0.036 -0.008 284  -0.173 -0.132
Configuration, other pins   291   +0.070 +0.082 +0.087 +0.113 11   +0.100 +0.071
Scan pins, other registers  1771  -0.205 -0.037 -0.024 -0.008 1479 -0.205 -0.171
Memory pins                 250   -0.211 -0.176 -0.153 -0.095 56   -0.173 -0.152
Output ports                64    -0.024 -0.020 -0.007 +0.010 63   -0.024 -0.013
Other                       1468  -0.106 -0.079 -0.058 -0.027 330  -0.058 -0.056
All                         4626  -0.304 -0.142 -0.084 -0.012 2367 -0.222 -0.180
=========================== ===== ====== ====== ====== ====== ==== ====== ======

Of the 2,367 near-critical endpoints, 48 lose more than 0.1 ns, 15 more than
0.15 ns, 2 more than 0.2 ns and none more than 0.25 ns. The two worst are the
same flip-flop, the root gate's enable register ``u_root_enable.u_flop``, at its
D pin from ``ctl_active`` and at its SCD pin. Hold repair at global route left
it at +0.209 ns, and the extraction at 0.88 C reads -0.014 ns. That register
sits on the ungated side behind a chain of delay buffers, whose arrival falls
0.14 ns once extracted. The input delay refers to the register nearest the mean
arrival, behind the root gate and two levels of gates, and that arrival falls
0.31 ns (a different register is chosen in each view)::

   global route                                     extracted, 0.88 C
   0.337  0.665 ^ u_root_gate.u_cell/GCLK           0.236  0.441 ^ u_root_gate.u_cell/GCLK
   0.002  1.327 ^ u_config.thresholds[22].../CLK    0.003  1.017 ^ u_transpose.buffer[455].../CLK
   0.007  1.494 v u_root_enable.u_flop/D            0.002  1.138 v u_root_enable.u_flop/D
   0.000  1.340 ^ u_root_enable.u_flop/CLK          0.000  1.200 ^ u_root_enable.u_flop/CLK
          0.209   slack (MET)                             -0.014   slack (VIOLATED)

The memory inputs lose 0.15 to 0.17 ns in the same way. Their clocks arrive
about 0.3 ns earlier once extracted, and the registers that drive them earlier
still. The scan paths into the configuration registers, the family the ECO
stage was added for, now lose at most 0.173 ns (0.132 ns on the flow's own
extraction), not 0.3 ns.

ECO stage
---------

The ECO repairs on its own extraction of ``5_3_fillcell.odb`` at 1.0 C, reroutes
every signal net and is then judged on sign-off's extraction at 0.88 C. Routed
extraction at 1.0 C against sign-off's SPEF on ``final.odb``, 4,549 endpoints:

================================================ ===== ====== ====== ======
Comparison                                       Near  Min    5th %  Median
================================================ ===== ====== ====== ======
``5_route`` at 1.0 C to sign-off (the ECO's gap) 2501  -0.064 -0.016 -0.002
``6_final`` at 1.0 C to sign-off (capacitance)   2480  -0.052 -0.010 -0.002
``5_route`` at 0.88 C to sign-off (ECO reroute)  2586  -0.031 -0.005 +0.000
================================================ ===== ====== ====== ======

Over all 4,549 endpoints the ECO's gap is -0.100 ns at worst (an address pin of
bank 1, at +0.586 ns), -0.042 ns at the 1st percentile and -0.025 ns at the 5th.
Of the near-critical endpoints, 17 lose more than 0.04 ns, one more than
0.06 ns and none more than 0.09 ns. The worst near-critical loss is a scan path
into the configuration registers::

   u_config.data_q[26]$_DFFE_PP_/SCD from u_banks.bank_data[63]$_DFF_P_/Q
     +0.144 ns at 1.0 C before the ECO, +0.080 ns at sign-off

Top
---

Global route (``5_1_grt.odb``) against the routed extraction at 0.88 C, with the
last column again at 1.0 C. All figures are in ns.

=========================== ===== ====== ====== ====== ====== ==== ====== ======
Group                       Count Min    1st %  5th %  Median Near Near   Near
                                                                   min    min 1.0
=========================== ===== ====== ====== ====== ====== ==== ====== ======
Into the partitions         547   -0.347 -0.317 -0.307 -0.192 0
From the partitions         540   +0.058 +0.082 +0.117 +0.159 41   +0.117 +0.077
Scan pins                   3600  -0.574 -0.159 -0.096 -0.009 3178 -0.124 -0.115
Top ports                   703   -0.178 -0.152 -0.099 +0.005 216  -0.178 -0.164
Other                       1841  -0.176 -0.134 -0.108 -0.016 1058 -0.140 -0.155
All                         7231  -0.574 -0.304 -0.177 -0.010 4493 -0.178 -0.164
=========================== ===== ====== ====== ====== ====== ==== ====== ======

Of the 4,493 near-critical endpoints, 60 lose more than 0.1 ns, one more than
0.15 ns and none more than 0.2 ns. The one is ``scan_out[17]`` from the
collector's chain-end register, +0.152 ns at global route and -0.026 ns at
sign-off, which is the output hold that sign-off fails in this build. The worst
scan pin (-0.574 ns, ``u_merge.partial[282]`` from the input stage of partition
3) held +0.966 ns at global route and +0.392 ns extracted.

No path into a partition is near critical at global route, because
``partition_hold.tcl`` had already repaired them on placement parasitics with
0.25 ns of uncertainty and a 0.1 ns margin. Placement (``4_cts.odb``, the
database that script repairs) against the routed extraction at 0.88 C, data
pins under 0.6 ns only:

============= ===== ====== ====== ============= =============
Partition     Pins  Min    Median Placement min Extracted min
============= ===== ====== ====== ============= =============
``u_part0``   112   -0.322 -0.308 +0.456        +0.149
``u_part1``   138   -0.199 -0.153 +0.365        +0.211
``u_part2``   127   -0.209 -0.077 +0.312        +0.239
``u_part3``   112   -0.372 -0.353 +0.415        +0.063
============= ===== ====== ====== ============= =============

Over all 547 pins (``scan_en`` included) the gap is -0.373 ns at worst, -0.367 ns
at the 1st percentile and -0.356 ns at the 5th. The loss is in the launching
registers' clock. Their stage gates (``sg13g2_slgcp_1``) drive the gated branch
much faster once extracted, while the partition trunk of ``sg13g2_buf_16``
changes far less::

   placement                                                      extracted, 0.88 C
   0.330  1.644 ^ u_input_stage.g_part[3].u_stage_gate.u_cell/GCLK  0.110  1.100
   0.002  1.834 ^ u_input_stage.g_part[3].tag_data[53].../CLK       0.002  1.281
   0.003  0.835 ^ u_part3/clk (tmb_part)                            0.007  0.632
          0.415   slack (MET)                                              0.063   slack (MET)

Margins
-------

Each margin is compared with the worst near-critical gap in the view it is
applied in, and the supported value adds about 0.02 ns to that gap.

======================================= ======= ========== ========= ===============
Margin                                  Now     Worst gap  Supported Verdict
======================================= ======= ========== ========= ===============
Partition ``HOLD_SLACK_MARGIN``         0.15    0.222      0.24      Too small alone
``PART_ECO_HOLD_MARGIN``                0.12    0.064      0.09      Larger than needed
Partition inputs (not in the flow)      none    0.222      0.24      Not applicable
Top ``HOLD_SLACK_MARGIN``               0.1     0.178      0.20      Too small
Top partition pins, uncertainty         0.25    0.372      0.30      Slightly small
======================================= ======= ========== ========= ===============

For the partition's global-route margin, 0.24 ns is what a repair at global
route would need to reach sign-off on its own. The loss beyond 0.15 ns is in
15 endpoints, led by ``u_root_enable.u_flop`` and the memory data inputs, while
1,816 endpoints sit between 0.15 and 0.24 ns at global route. The ECO repairs
those 15 on extraction, so keeping 0.15 ns is cheaper, and it is too small only
if the ECO stage is ever skipped. The partition-input figure is the same
register, so a separate input margin of 0.24 ns would cover it, and 0.3 ns
would be more than needed.

The ECO's margin covers its gap with 0.056 ns to spare. Only 6 endpoints read
between 0.09 and 0.12 ns on the ECO's extraction, so 0.09 ns saves few buffers.
Most of that gap is the 0.88 scaling. Read at 0.88 C, the ECO would need about
0.05 ns to cover the reroute (0.031 ns).

The top has no ECO on extraction, so its margin must cover the gap by itself.
Without ``scan_out[17]``, the worst near-critical loss is 0.140 ns, which 0.16 ns
covers (626 endpoints sit between 0.1 and 0.16 ns at global route, 2,480 between
0.1 and 0.2). The current flow puts a clock cell on the early chain-end register
(``port_register_clock.tcl``), which this build predates, so 0.16 ns applies if
that cell removes the 0.178 ns case, and 0.2 ns otherwise.

At the partition pins the script repairs to 0.35 ns (0.25 ns uncertainty and
the 0.1 ns margin), against a worst loss of 0.372 ns at ``u_part3``. The worst
pin ended at +0.063 ns only because the repair overshot. An uncertainty of
0.30 ns covers the worst loss with a 0.03 ns guard and adds about 102 pins
between 0.35 and 0.40 ns. ``u_part1`` and ``u_part2`` lose no more than
0.21 ns, so an uncertainty per instance would spare them.

Decision
--------

The margins stay as they are for ``make_signoff_3``. The partition's
global-route margin leaves the 15 endpoints beyond it to the ECO stage, and
the ECO's 0.12 ns covers its own gap with 0.056 ns to spare. At the top, the
0.1 ns margin and the 0.25 ns uncertainty lie below the worst measured loss,
and sign-off passed those paths in ``make_signoff_2`` only because the repair
overshot. If a top sign-off shows a hold miss there, the supported values
(0.16 or 0.2 ns, and 0.30 ns at the partition pins) are the fix.

Not checked
-----------

The top of this build predates ``port_register_clock.tcl`` and still kept
paths from the partitions out of the flow's hold repair, so the top's near-critical
set differs from the current flow's. The runs here read the current
constraints on that layout. Only the fast corner and the flow's constraint
mode were timed. Sign-off's ``func`` and ``shift`` modes were not timed
separately. The ECO's own run timed both corners together and read hold WNS
0.01 ns on its extraction, against 0.028 ns here, which was not traced. Gaps
are per endpoint and compare the worst path found at each, which need not be
the same path in both views. No margin was changed and no flow stage was run
again with the proposed values, so the buffer counts above are endpoints in the
band, not inserted buffers.
