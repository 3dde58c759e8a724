Release 1.1
===========

Release 1.1 is commit ``9579649``. It keeps the RTL, the testbench (locked
as released in 1.0.1), the constraints and the floorplan of release 1.0.1,
and changes the clock trees of both levels (Clock trees in the plan's
Clocking and power section; design review CT-1 to CT-7) and the flow's ECO
stage. Every figure below is compared with run ``release_1_0_1``
(commit ``d19c559``).

How it ran
----------

The project was cloned next to its own checkout, with ``build`` a link to an
empty folder, and ``make signoff`` started at commit ``310e13c`` (``make -j3``
steps; 8 threads for the partition's flow and sign-off, 4 for the top's flow,
8 for its sign-off). Before the top's flow reached its ECO stage, the clone
was moved on to ``64f971d``, which changed only the top's ECO stage
(``flow/tmb_top``, an inactive hook in ``flow/tmb_part/eco_hold.tcl``) and
documents; the partition's stages had run with behaviour identical to that
commit's.

First pass, in one piece (``make signoff``):

=========================== ======== ==============================================
Step                        Result   Notes
=========================== ======== ==============================================
``sky130-sta``              pass     WNS -0.804 ns (estimate), as before
``sky130-signoff``          pass     design, size, bench, coverage, mutants
``part-final``              pass     62 min
``check-utilization``       pass     52.7% (293,817 um2 of cells) against 54%
``check-scan-part``         pass     4 chains shift through
``part-views``              pass     one corner per session
``part-signoff``            pass     22 min; SIGNOFF PASS, 29 checks
``top-final``               pass     71 min
``top-checks``              pass     TM2.bR and channels, each seen failing on a bad input
``check-scan-top``          pass     19 chains shift through
``check-xprop``             pass     no unknown control output after reset
``top-signoff``             FAIL     ``clocks``: 4 of 3,430 clock pins at 169 ps (limit 150) at the typical corner
``check-flat-timing``       pass     every mode and corner
``handoff``                 pass
``check-handoff``           FAIL     top fast-corner hold 0.0995 ns from the hand-off views, 0.1094 ns in sign-off
``check-idle-power``        stopped  by hand while its models built, once the layout it read was superseded
=========================== ======== ==============================================

The two failures and their fixes (commit ``9579649``):

- ``clocks``: the slot timer's four registers in the north strip sat behind a
  ``sg13g2_buf_4`` leaf that the tree stage had sized on placement
  parasitics (``TOP_LEAF_SLEW``); after routing their clock pins saw 169 ps at
  the typical corner, 0.273 ns at the slow one. The top's ECO stage now
  swaps each leaf whose flip-flops see more than 0.19 ns at the slow corner
  for the next drive up (``flow/tmb_top/eco_clock_leaves.tcl``); on this
  layout the slow corner reads about 1.6 times the typical slew.
- ``check-handoff``: the hand-off Liberty of the partition was still made
  from the flow's extraction at nominal capacitance, while the flow's own
  views now read it with sign-off's capacitance for each corner; the fast view
  therefore differed from the one the top was signed off with. The hand-off
  script now reads it as the flow does.

Second pass, in the same clone at ``9579649``: the top's ECO stage onwards
was made again (``make top-orfs-finish``, then ``top-clock``, ``top-checks``
and ``top-image``; 33 min), followed by ``make top-signoff``,
``check-scan-top``, ``check-xprop``, ``check-flat-timing``,
``check-idle-power``, ``handoff`` and ``check-handoff``, each on its own.
``git diff 64f971d 9579649`` touches no input of the partition's flow or of
the top's stages before the ECO stage, so those results stand from the first
pass; ``make signoff`` was not started again, because rewriting the views
restarts the top's flow from synthesis.

=========================== ======== ==============================================
Step (second pass)          Result   Notes
=========================== ======== ==============================================
top ECO stage to GDS        pass     33 min; 2 leaves upsized, 301 hold buffers
``top-checks``              pass     TM2.bR and channels, each seen failing on a bad input
``check-scan-top``          pass     19 chains shift through at their traced lengths
``check-xprop``             pass     no unknown control output after reset or frame start
``top-signoff``             pass     19 min; SIGNOFF PASS, 30 checks
``check-flat-timing``       pass     2 min; every mode and corner (below)
``handoff`` and check       pass     4 min; every slack equal to sign-off's to 0.1 ps
``check-idle-power``        pass     32 min; 6.9% in IDLE, 7.3% in SOUND (estimate)
=========================== ======== ==============================================

Release runs, in the same clone, each started once its level's recording
run had passed (``lock`` compared at both levels)::

   signoff run signoff/tmb_part.toml --release -j 6 --out build/signoff_release/tmb_part
   SIGNOFF PASS tmb_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/tmb_top.toml --release -j 6 -D variant=base --out build/signoff_release/tmb_top
   SIGNOFF PASS tmb_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition's release run started while the clone was at ``64f971d``;
``git diff 64f971d 9579649`` changes no file that the partition's sign-off
reads (the top's ECO scripts and configuration, the hand-off scripts, and
documents).

The recording runs rewrote ``runs/signoff.csv`` with release 1.1's figures,
which the release runs compared; that file is committed with this record.

Sign-off figures
----------------

=================================== ================ ================ ================
Figure                              Limit            Release 1.0.1    Release 1.1
=================================== ================ ================ ================
Partition setup, slow, ``func``     0 ns             +0.434 ns        +0.333 ns
Partition hold, fast                0 ns             +0.077 ns        +0.119 ns
Partition clock latency (mean)      recorded         2.735 ns         2.032 ns
Partition clock skew (sign-off)     recorded         0.505 ns         0.592 ns
Partition port skew                 0.5 ns           0.311 ns         0.343 ns
Partition clock-pin slew, typical   150 ps           73.7 ps          86.4 ps
Partition cell area                 recorded         298,792 um2      295,254 um2
Partition utilization               54%              53.4%            52.7%
Partition die area (goal)           1,365,000 um2    1,324,298 um2    1,324,298 um2
Partition power, workload, typical  recorded         6.40 mW          5.43 mW
Partition clock power (sign-off)    recorded         2.51 mW          1.54 mW
Partition IR drop                   recorded         0.75 mV          0.44 mV
Partition mutants (all, control)    85%, 70%         29/30, 20/20     29/30, 20/20
Top setup, slow, ``func``           0 ns             +0.390 ns        +0.506 ns
Top hold, fast                      0 ns             +0.045 ns        +0.112 ns
Top clock latency (mean)            recorded         3.724 ns         3.594 ns
Top port skew, ``clk``, slow        0.5 ns           0.429 ns         0.321 ns
Top clock-pin slew, typical         150 ps           104 ps           129 ps
Top cell area                       recorded         367,594 um2      368,635 um2
Top die area (goal)                 7,020,000 um2    7,008,991 um2    7,008,991 um2
Top power, workload, typical        recorded         33.2 mW          27.9 mW
Top clock power (sign-off)          recorded         4.11 mW          2.44 mW
Top IR drop                         recorded         1.08 mV          0.86 mV
Top mutants (all, control)          85%, 70%         26/30, 18/20     26/30, 18/20
Channels between partitions         30 um            29.76 um         29.76 um
Cycles per symbol, tone-map latency 256, 2,500       256, 1,092       256, 1,092
Flat timing, setup and hold         0 ns             +0.390, +0.045   +0.506, +0.084
Idle power against full load        15%              12.0%, 12.4%     6.9%, 7.3%
=================================== ================ ================ ================

``make check-flat-timing`` (both levels flat, sign-off's netlists and
SPEF; register and memory paths judged, port paths printed beside them and
not judged)::

   check_flat_timing: mode   corner            setup WNS        TNS   hold WNS        TNS   with ports: setup    hold
   check_flat_timing: func   slow_1p08V_125C       0.506      0.000      0.250      0.000               0.416   0.153  ok
   check_flat_timing: func   typ_1p20V_25C         3.586      0.000      0.168      0.000               1.808   0.054  ok
   check_flat_timing: func   fast_1p32V_m40C       5.274      0.000      0.084      0.000               2.590  -0.032  ok
   check_flat_timing: PASS

(``shift`` gave the same hold figures.) Paths from or to a top-level port
are printed beside the judged figures and not judged, as since
``check_flat_timing_1``; at the fast corner the worst of them reads
-0.032 ns (-0.026 ns in the first pass; +0.045 ns in ``release_1_0_1``):
``u_collector.tm_data[24]`` to the output ``tm_data[24]``, whose hold budget
the flat session counts from ``u_part1/u_distance.total[71]`` at 1.554 ns,
the register nearest the mean of every register of both levels. Sign-off of
the top counts it from the top's own mean, 1.460 ns at the fast corner, where
that path has +0.062 ns, and passed.

The partition's worst setup path now runs from the ``rst_n`` input into the
enable of a clock gate (+0.333 ns); the ``cfg_wr`` path into the root gate's
enable register, the worst in ``tree_revision_1`` at +0.152 ns, is no longer
the worst since trial x9 pads that register's clock. The top's worst setup
path is inside the merge block (``u_merge.step[0]`` to
``u_merge.candidate_distance[13]``, +0.506 ns); the collector's block-gate
enable that failed in ``tree_revision_1`` passes, and the ECO stage found no
buffer chain on this layout. The testbench's cycle counts are the same on both memory mappings, as
sign-off's bench check compares them at each level.

Release 1.1's targets
---------------------

Measured by the project's own scripts; not sign-off limits.

=============================================== ============== ============== ============== ===========
Target                                          Aim            release_1_0_1  release_1_1    Status
=============================================== ============== ============== ============== ===========
Partition insertion, flip-flops, slow, mean/max at most 1.5 ns 2.604 / 3.009  2.032 / 2.375  missed
Partition skew, slow (``make part-clock``)      at most 0.595  0.595 ns       0.592 ns       met
Standard-cell clock power, full load            at most 17.0   23.5 mW        15.5 mW        met
Standard-cell power in IDLE                     at most 5.0    7.18 mW        3.62 mW        met
Idle / full load, IDLE and SOUND                within 15%     12.0%, 12.4%   6.9%, 7.3%     held
ECO-stage hold margin against its loss (top)    at least loss  (none)         0.12 / 0.045   met
ECO-stage hold margin against its loss (part)   at least loss  0.12 / 0.071   0.12 / 0.105   met
Partition and top sign-off                      SIGNOFF PASS   PASS, PASS     PASS, PASS     held
Partition utilization                           at most 54%    53.4%          52.7%          held
Top port skew ``clk`` / clock-pin slew          0.5 ns/150 ps  0.429 / 104    0.321 / 129    held
Flat timing, outline, channels, cycle counts    as 1.0.1       pass           pass           held
=============================================== ============== ============== ============== ===========

The insertion-delay target is missed after the recorded attempts of
``part_cts_3`` (trials x1 to x9) and two full builds (``tree_revision_1``,
best mean 1.970 ns read at nominal capacitance, and this run). What limits
it is the tree builder's structure: a tree rooted at the middle of the
partition, about seven levels of ``buf_8`` some 190 um apart to the far
registers, behind the root gate and its ``buf_16`` (0.46 ns to the tree's
input). A spine up the logic column would be needed. Power figures are
estimates (typical corner, typical-only SRAM views, propagated activity).
The release 1.0.1 ECO margin row is the partition's (``part_signoff_3``);
the top had no ECO stage then.

Insertion delay of the partition
--------------------------------

``make part-clock`` on the final layout, each corner alone, flip-flops, no
derates. Release 1.1 reads the flow's extraction with sign-off's
capacitance for each corner (1.12 times nominal at the slow corner, 0.88 at
the fast one); release 1.0.1's figures were read at nominal capacitance, so
its slow figures would be higher, and its fast ones lower, read the new way.

====== ============================= =============================
Corner release_1_0_1 min/mean/max     release_1_1 min/mean/max
       (skew)                         (skew)
====== ============================= =============================
slow   2.414 / 2.604 / 3.009 (0.595)  1.783 / 2.032 / 2.375 (0.592)
typ    1.555 / 1.669 / 1.911 (0.356)  1.134 / 1.287 / 1.479 (0.345)
fast   1.042 / 1.117 / 1.320 (0.278)  0.764 / 0.863 / 0.990 (0.226)
====== ============================= =============================

The earliest flip-flop at the slow corner is now a sample-pipe register at
1.783 ns (in release 1.0.1 a transpose register at 2.414 ns), through the
root gate (0.257 ns), its ``buf_16`` (0.458 ns), one delay cell, and seven
tree levels; the latest is ``u_config.addr_q[0]`` at 2.375 ns, behind the
north line and a configuration gate. The memories' clock pins spread from
1.487 to 2.234 ns.

The top's own tree (``make top-clock``, slow): ``clk`` registers 2.978 to
3.999 ns (mean 3.594 ns), the partitions' registers from their pins 3.871 to
4.007 ns; typical 1.829 to 2.474 ns, fast 1.193 to 1.647 ns.

Clock power
-----------

``make check-idle-power`` on the second pass (sign-off's netlists and
typical SPEF of both levels; typical corner; estimates)::

   check_power: full: standard cells 52.339 mW (sequential 26.779, combinational 10.058, clock 15.502), memories 10.972 mW
   check_power: idle / full = 6.9% (limit 15%) ok
   check_power: sound / full = 7.3% (limit 15%) ok
   check_power: PASS

It took 32 min, the RTL model being up to date from the first pass. In IDLE
the standard cells took 3.619 mW and in SOUND without traffic 3.834 mW.

``make clock-power`` on the same sessions, by part of the tree (mW, the four
partitions summed; "before" is run ``clock_power_1`` on release 1.0.1, "after"
is release 1.1). The root-path row of the partition holds the north line and
``root_gate_drive``; the delay rows count delay cells and the delay buffers
left; the tree builder's dummy loads are gone:

===== ======================================== ====== ====== ======= ======= ======= =======
Level Part of the tree                         Cells  Cells  IDLE    IDLE    Full    Full
                                               before after  before  after   before  after
===== ======================================== ====== ====== ======= ======= ======= =======
top   trunk to the partition clock pins        16     15     0.471   0.347   0.471   0.347
top   ahead of the clock gates (root path)     32     32     0.489   0.584   0.489   0.584
top   branches to registers behind no gate     8      8      0.113   0.106   0.113   0.106
top   clock gates                              128    128    0.098   0.097   0.121   0.120
top   gated branches                           204    192    0.018   0.014   0.500   0.393
top   leaf buffers                             678    679    0.239   0.194   1.855   1.341
top   delay buffers for balance                220    95     1.745   0.447   1.745   0.447
top   dummy loads                              104           0.008           0.109
top   flip-flops behind no gate                56     56     0.261   0.259   0.265   0.263
top   flip-flops behind a gate                 3374   3374   0.136   0.135   6.402   6.296
top   tree cells behind no gate                298    184    3.106   1.734   3.129   1.757
top   tree cells behind a gate                 1092   965    0.074   0.055   2.273   1.580
part  ahead of the clock gates (root path)     12     52     0.238   0.666   0.238   0.666
part  branches to registers behind no gate     12            0.131           0.131
part  clock gates                              184    184    0.021   0.021   0.401   0.335
part  gated branches                           440    436    0.000   0.000   4.731   4.239
part  leaf buffers                             1660   1668   0.104   0.102   7.471   5.327
part  delay buffers for balance                400    180    2.850   0.385   4.712   1.597
part  dummy loads                              296           0.004           0.428
part  flip-flops behind no gate                20     20     0.099   0.100   0.104   0.104
part  flip-flops behind a gate                 8420   8420   0.006   0.006   20.229  20.116
part  memories                                 20     20     0.006   0.006   10.972  10.972
part  tree cells behind no gate                324    144    3.346   1.173   3.429   1.191
part  tree cells behind a gate                 2680   2376   0.002   0.001   14.683  10.973
      tree cells summed                                      6.528   2.962   23.514  15.502
      Clock group of report_power                            6.528   2.962   23.514  15.502
      standard cells, all                                    7.184   3.619   59.744  52.339
===== ======================================== ====== ====== ======= ======= ======= =======

Hold margins
------------

``make hold-gap`` in the release clone: every endpoint under 1.5 ns of hold
at the fast corner, with that corner loaded alone, in three views: global
route (``5_1_grt.odb``, global-route estimate), the ECO stage's (the routed
layout before its edits, ``5_route.odb``, with the stage's extraction at the
fast corner's capacitance, ``6_eco_0p88C.spef``) and sign-off's
(``6_final.odb`` with sign-off's fast SPEF); the constraints as the flow
reads them (scan pins free). A negative gap is hold lost; "near" counts
endpoints under 0.3 ns in the first view. Partition::

   hold-gap: part, grt to sign-off
   All                      7189  -0.383  -0.169  -0.111   2492    -0.148  u_banks.g_bank[0].u_ram.u_macro/A_DIN[0] (+0.282 to +0.135)
   hold-gap: part, eco to sign-off
   Other                    2935  -0.170  -0.029  -0.019    840    -0.105  u_banks.g_bank[1].u_ram.u_macro/A_DIN[5] (+0.255 to +0.150)
   Scan pins                4233  -0.192  -0.019  -0.013   1745    -0.020  u_sample_pipe.write_pair[4]$_DFF_PN0_/SCD (+0.230 to +0.210)
   Top ports                  64  -0.019  -0.019  -0.007     31    -0.018  scan_out[0] (+0.284 to +0.266)
   All                      7232  -0.192  -0.024  -0.016   2616    -0.105  u_banks.g_bank[1].u_ram.u_macro/A_DIN[5] (+0.255 to +0.150)

Top::

   hold-gap: top, grt to sign-off
   All                      8683  -0.712  -0.296  -0.202   4555    -0.144  tm_data[13] (+0.299 to +0.155)
   hold-gap: top, eco to sign-off
   Other                    3535  -0.080  -0.034  -0.015   1291    -0.019  u_collector.g_lane[2].u_lane.beat_map[1]$_DFFE_PN0P_/D (+0.229 to +0.210)
   Scan pins                4941  -0.045  -0.018  -0.006   3113    -0.045  u_regfile.cfg_addr[1]$_DFFE_PN0P_/SCD (+0.159 to +0.114)
   Top ports                 193  -0.021  -0.017  -0.003    166    -0.017  scan_out[17] (+0.176 to +0.159)
   Into the partitions       664  -0.072  -0.045  -0.021    323    -0.006  u_part0/smp_data[4] (+0.126 to +0.120)
   All                      9333  -0.080  -0.027  -0.011   4893    -0.045  u_regfile.cfg_addr[1]$_DFFE_PN0P_/SCD (+0.159 to +0.114)

The last hold repair at both levels is the ECO stage's, with a margin of
0.12 ns on an extraction that sign-off's differs from only by the reroute
after the stage's edits. Near-critical endpoints lost at most 0.105 ns from
it to sign-off in the partition (a bank input) and 0.045 ns at the top, so
each margin lies above its measured loss. The global-route margins (0.15 ns
in the partition, 0.1 ns at the top) stay below the global-route loss
(0.148 and 0.144 ns), but sign-off no longer rests on them: the ECO stage
repairs every endpoint again on the extracted layout. At the partition pins
the top lost up to 0.416 ns from global route (1st percentile 0.364 ns),
slightly more than the 0.4 ns of uncertainty asked there; none of those
endpoints was near-critical at global route, and from the ECO stage's view
they lost 0.072 ns at most.

Not signed off
--------------

The sky130 reference is synthesized only, as the requirements ask, so its
sign-off stays PARTIAL (design, size, bench, coverage and mutants pass), and
no release run was made for it. No pending row is open at either level.
