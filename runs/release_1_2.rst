Release 1.2
===========

Release 1.2 is commit ``003dcad``. It contains the top-level RTL change of
``rtl_change_3`` (interrupt mask, slot timer, core reset on ``hclk``), the
testbench checks that catch the first two faults, the [[crossing]] entries and
planted fault that catch the third, and the interface page's added rules. The
partition's RTL, constraints and flow, and the top's flow and floorplan, are
those of release 1.1, so the top was laid out again from synthesis and the
partition's layout came out identical to release 1.1's. Every figure below is
compared with run ``release_1_1`` (commit ``9579649``).

How it ran
----------

The project was cloned next to its own checkout with ``build`` a link to an
empty folder. At ``9edae55`` (release 1.1's inputs), ``make part-final`` and
``make part-views`` built the partition (38 min, 8 threads). The clone was
then moved to ``de16cd9``, which changes the top's RTL, the top's func SDC
(a comment), the sign-off configuration of the top and documents, and no input
of the partition's flow, and ``make signoff`` was started (``make -j3`` steps,
8 threads for the partition's sign-off, 4 for the top's flow, 8 for its
sign-off). While the top's flow ran, the clone was moved to ``003dcad``, which
adds the testbench checks and nothing that the layout reads, so the top's
sign-off, which started after the layout, ran the new bench.

=========================== ======== ==============================================
Step                        Result   Notes
=========================== ======== ==============================================
``part-final``              pass     up to date from the first build
``check-utilization``       pass     52.7% (293,817 um2 of cells) against 54%
``check-scan-part``         pass     4 chains shift through
``part-views``              pass     one corner per session
``part-signoff``            pass     12 min; SIGNOFF PASS, 29 checks (old bench, run again below)
``sky130-sta``              pass     WNS -0.804 ns (estimate), as before
``sky130-signoff``          pass     design, size, bench, coverage, mutants (old bench, run again below)
``top-final``               pass     42 min; 1 clock leaf upsized, 305 hold buffers, no buffer chain
``top-checks``              pass     TM2.bR and channels, each seen failing on a bad input
``check-scan-top``          pass     19 chains shift through at their traced lengths
``check-xprop``             pass     no unknown control output after reset or frame start
``top-signoff``             FAIL     drc, lvs and levels: the partition's sign-off was being run again (below)
``check-flat-timing``       pass     every mode and corner (below)
``handoff``, check          pass     every slack equal to sign-off's to 0.1 ps
``check-idle-power``        pass     39 min with both models built; 6.8% in IDLE, 7.2% in SOUND (estimate)
=========================== ======== ==============================================

The partition's and the sky130 reference's sign-offs had run at ``de16cd9``
with the testbench before its new checks, so both were run again at
``003dcad`` (``make part-signoff SIGNOFF_RECORD=--record``, SIGNOFF PASS with 29
checks and every figure as before; ``make sky130-signoff``, PARTIAL with its
five function checks passing). The partition's run started at 14:26 and
emptied ``build/signoff/tmb_part`` while the top's sign-off, started at 14:34,
was looking for it. The top's ``drc`` and ``lvs`` therefore found no clean run
of the partition's GDS and checked it flat, the kit's SRAMs inside it
included, whose pins lie off the 5 nm grid (``metal1_pin_Offgrid``, 2,048
markers, all inside the four loading memories); ``lvs`` stopped on the same
missing run, and ``levels`` failed for it. Every other check passed, with the
same slack and clock figures as below.

The top's sign-off was run again on the same layout, once the partition's run
had ended, with its own output folder so that the idle-power check, which
reads ``build/signoff/tmb_top``, kept its inputs::

   signoff run signoff/tmb_top.toml -j 8 --record -D variant=base --out build/signoff_record/tmb_top
   PASS  crossings    9 of 9 items passed
   PASS  lvs          10 of 10 items passed (tmb_part black box, passed in build/signoff/tmb_part/report.json)
   PASS  drc          3 of 3 items passed
   PASS  faults       1 of 1 items passed
   SIGNOFF PASS tmb_top: 31 passed; not applicable: frozen, rebuilt, record

Release runs, in the same clone at ``003dcad``, with ``lock`` compared::

   signoff run signoff/tmb_part.toml --release -j 6 --out build/signoff_release/tmb_part
   SIGNOFF PASS tmb_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/tmb_top.toml --release -j 8 -D variant=base --out build/signoff_release/tmb_top
   SIGNOFF PASS tmb_top: 32 passed; not applicable: frozen, rebuilt

The recording runs rewrote ``runs/signoff.csv`` with release 1.2's figures,
which the release runs compared; that file is committed with this record. The
top's ``faults`` check plants ``tests/faults/core_reset_unsynchronized.patch``
in a copy of the project, synthesizes it (``make top-fault-netlist``) and
requires ``crossings:unlisted/func`` to fail, which it did.

Sign-off figures
----------------

=================================== ================ ================ ================
Figure                              Limit            Release 1.1      Release 1.2
=================================== ================ ================ ================
Partition setup, slow, ``func``     0 ns             +0.333 ns        +0.333 ns
Partition hold, fast                0 ns             +0.119 ns        +0.119 ns
Partition clock latency (mean)      recorded         2.032 ns         2.032 ns
Partition clock skew (sign-off)     recorded         0.592 ns         0.592 ns
Partition port skew                 0.5 ns           0.343 ns         0.343 ns
Partition clock-pin slew, typical   150 ps           86.4 ps          86.4 ps
Partition utilization               54%              52.7%            52.7%
Partition power, workload, typical  recorded         5.43 mW          5.43 mW
Partition IR drop                   recorded         0.44 mV          0.44 mV
Partition mutants (all, control)    85%, 70%         29/30, 20/20     29/30, 20/20
Top setup, slow, ``func``           0 ns             +0.506 ns        +0.470 ns
Top hold, fast                      0 ns             +0.112 ns        +0.077 ns
Top clock latency (mean)            recorded         3.594 ns         3.606 ns
Top port skew, ``clk``, slow        0.5 ns           0.321 ns         0.433 ns
Top clock-pin slew, typical         150 ps           129 ps           107 ps
Top cells at synthesis              recorded         9,677            9,905
Top cell area                       recorded         368,635 um2      370,216 um2
Top die area (goal)                 7,020,000 um2    7,008,991 um2    7,008,991 um2
Top power, workload, typical        recorded         27.9 mW          27.8 mW
Top clock power (sign-off)          recorded         2.44 mW          2.36 mW
Top IR drop                         recorded         0.86 mV          0.54 mV
Top mutants (all, control)          85%, 70%         26/30, 18/20     26/30, 18/20
Cycles per symbol, tone-map latency 256, 2,500       256, 1,092       256, 1,092
Flat timing, setup and hold         0 ns             +0.506, +0.084   +0.470, +0.109
Idle power against full load        15%              6.9%, 7.3%       6.8%, 7.2%
=================================== ================ ================ ================

The partition's figures equal release 1.1's to the last digit that sign-off
prints, since its inputs and thread count are the same. ``make part-clock``
reads mean 2.032 ns and max 2.375 ns of insertion at the slow corner, with
0.592 ns of skew, as in release 1.1. The top's synthesis grew by 228 cells
with the mended RTL. Its port skew rose to
0.433 ns on the new tree, under the 0.5 ns limit. The sign-off mutant draw
is the same as release 1.1's and leaves the same survivors (1, 4, 22, 25, 94
and 107 at the top, 8 at the partition).

``make check-flat-timing``::

   check_flat_timing: mode   corner            setup WNS        TNS   hold WNS        TNS   with ports: setup    hold
   check_flat_timing: func   slow_1p08V_125C       0.470      0.000      0.268      0.000               0.470   0.086  ok
   check_flat_timing: func   typ_1p20V_25C         3.605      0.000      0.176      0.000               1.938   0.010  ok
   check_flat_timing: func   fast_1p32V_m40C       5.328      0.000      0.109      0.000               2.714  -0.037  ok
   check_flat_timing: PASS

(``shift`` gave the same hold figures.) Port paths are printed and not judged,
as since ``check_flat_timing_1``. The worst of them, -0.037 ns at the fast
corner (-0.032 ns in release 1.1), counts its budget from the register nearest
the mean of both levels; sign-off of the top counts it from the top's own mean
and passed.

``make check-idle-power`` (typical corner, typical-only SRAM views,
propagated activity, so an estimate)::

   check_power: idle: standard cells 3.540 mW (sequential 0.496, combinational 0.162, clock 2.883), memories 0.006 mW
   check_power: sound: standard cells 3.760 mW (sequential 0.641, combinational 0.176, clock 2.944), memories 0.006 mW
   check_power: full: standard cells 52.222 mW (sequential 26.687, combinational 10.117, clock 15.419), memories 10.972 mW
   check_power: idle / full = 6.8% (limit 15%) ok
   check_power: sound / full = 7.2% (limit 15%) ok

Release 1.1 read 3.62, 3.83 and 52.34 mW, with 15.50 mW of clock at full
load.

``make signoff`` ran from 13:51 to 15:55 (2 h 4 min) after the partition's
38 min, and ended with ``signoff: FAIL in top-signoff`` for the reason above;
every other step passed.

``make hold-gap`` (fast corner; loss from each view's slack to sign-off's,
the ``All`` row of each comparison)::

   hold-gap: part, grt to sign-off
   All                      7189  -0.383  -0.169  -0.111   2492    -0.148  u_banks.g_bank[0].u_ram.u_macro/A_DIN[0] (+0.282 to +0.135)
   hold-gap: part, eco to sign-off
   All                      7232  -0.192  -0.024  -0.016   2616    -0.105  u_banks.g_bank[1].u_ram.u_macro/A_DIN[5] (+0.255 to +0.150)
   hold-gap: top, grt to sign-off
   All                      9058  -0.520  -0.293  -0.224   4813    -0.122  u_merge.partial[360]$_DFFE_PP_/SCD (+0.275 to +0.153)
   hold-gap: top, eco to sign-off
   All                      9920  -0.215  -0.024  -0.013   4733    -0.056  u_regfile.bridge_rdata[4]$_SDFFCE_PP0P_/D (+0.276 to +0.220)

The columns are count, minimum, 1st and 5th percentile, near-critical count,
near-critical minimum and its worst endpoint. Both ECO-stage losses lie under
the stage's 0.12 ns margin (0.105 and 0.045 ns in release 1.1).

Not run
-------

``make clock-power`` was not run on this release; the idle-power check's
figures above give the clock power of the whole design.
