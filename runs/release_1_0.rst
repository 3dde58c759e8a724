Release 1.0
===========

Release 1.0 is commit ``415d967``. It was cloned into an empty folder and
built with ``make signoff`` (``make -j3`` steps; 8 threads for the
partition's flow and sign-off, 4 for the top's flow, 8 for its sign-off),
and each level that gave SIGNOFF PASS was then signed off again with
``signoff run --release`` from a checkout of the same commit whose ``build``
is a link to that folder. Its flow, RTL and constraints are those of
``make_signoff_3`` apart from the removed pending rows, the order of the
stage reports' inputs, comments and documents.

The run went through in one piece, 2 h 52 min on a machine shared with
other runs, with no step repeated and nothing changed in the folder, and
ended with ``signoff: PASS``.

Steps
-----

=========================== ======== ========== ==============================================
Step                        Result   Took       Notes
=========================== ======== ========== ==============================================
``part-final``              pass     72 min     ECO split 13 nets, as in ``make_signoff_3``
``check-utilization``       pass                53.4% (297,393 um2 of cells) against 54%
``check-scan-part``         pass                4 chains shift through
``part-views``              pass                one corner per session
``part-signoff``            pass     24 min     SIGNOFF PASS, 28 checks
``top-final``               pass     50 min
``top-checks``              pass                TM2.bR and channels, each seen failing on a bad input
``check-scan-top``          pass                19 chains shift through at their traced lengths
``check-xprop``             pass                no unknown control output after reset
``top-signoff``             pass     24 min     SIGNOFF PASS, 29 checks
``check-flat-timing``       pass                every mode and corner
``handoff``                 pass                21 views with their manifest
``check-handoff``           pass                views time as sign-off did, GDS holds every cell
``check-idle-power``        pass     26 min     12.0% in IDLE, 12.4% in SOUND (estimate)
``sky130-sta``              pass                WNS -0.804 ns (estimate)
``sky130-signoff``          pass                design, size, bench, coverage, mutants
=========================== ======== ========== ==============================================

The verdicts of the recording runs in the build::

   SIGNOFF PASS tmb_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tmb_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

``lock`` cannot be compared in a clone outside the project's own folder, and
``record`` is not compared while a run records. The release runs compared
both::

   signoff run signoff/tmb_part.toml --release -j 8 --out build/signoff_release/tmb_part
   SIGNOFF PASS tmb_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/tmb_top.toml --release -j 8 -D variant=base --out build/signoff_release/tmb_top
   SIGNOFF PASS tmb_top: 31 passed; not applicable: frozen, rebuilt, faults

``record`` compared each level's main figures with ``runs/signoff.csv`` as
written by ``make_signoff_3``. Every figure in the reports of the recording
runs and of the release runs equals the one of ``make_signoff_3``, so the
build repeats exactly at these thread counts. ``levels`` at the top read the
partition's recording run, whose GDS the top holds. The top's ``drc`` notes
that the kit's extra rules were not run, as for every design over 10,000
cells, and that density was not checked.

Figures
-------

=================================== ================ ==========================
Figure                              Limit            Release 1.0
=================================== ================ ==========================
Partition setup, slow, ``func``     0 ns             +0.434 ns
Partition hold, fast                0 ns             +0.077 ns
Partition utilization               54%              53.4%
Partition die area (goal)           1,365,000 um2    1,324,298 um2
Partition power, workload, typical  recorded         6.40 mW
Top setup, slow, ``func``           0 ns             +0.390 ns
Top hold, fast                      0 ns             +0.045 ns (outputs +0.111 ns)
Top port skew, ``clk``, slow        0.5 ns           0.429 ns
Top clock-pin slew, typical         150 ps           104 ps
Top die area (goal)                 7,020,000 um2    7,008,991 um2
Top power, workload, typical        recorded         33.2 mW
Top IR drop                         recorded         1.08 mV (0.09%)
Flat timing, setup and hold         0 ns             +0.390 ns and +0.045 ns
Channels between partitions         30 um            29.76 um
Cycles per symbol, tone-map latency 256, 2,500       256, 1,092
Idle power against full load        15%              12.0% and 12.4% (estimate)
=================================== ================ ==========================

Every figure equals the README's, which were taken from ``make_signoff_3``.
The idle-power check printed the same lines as there::

   check_power: idle / full = 12.0% (limit 15%) ok
   check_power: sound / full = 12.4% (limit 15%) ok

Hand-off views
--------------

``make check-handoff`` timed both levels from the hand-off LEF, Liberty,
netlists and SPEF and read the sign-off slacks to the picosecond::

   check_handoff: manifest: 21 rows, 21 views expected, 0 problems
   check_handoff: tmb_top  func  slow_1p08V_125C     0.3903    0.3903    0.0    0.0652    0.0652    0.0  ok
   check_handoff: tmb_top  func  fast_1p32V_m40C     2.7338    2.7338    0.0    0.0446    0.0446    0.0  ok
   handoff_gds: tmb_part: 4 placements (expected 4), 156572 shapes and 228782 instances of its own, 905.28 x 1462.86 um  ok
   handoff_gds: RM_IHPSG13_2P_512x32_c2_bm_bist: 16 placements (expected 16), 977 shapes and 30 instances of its own, 685.49 x 220.00 um  ok
   handoff_gds: PASS

The views themselves stay in the build folder and are not committed.

Not signed off
--------------

The sky130 reference is synthesized only, as the requirements ask, so its
sign-off stays PARTIAL (design, size, bench, coverage and mutants pass), and
no release run was made for it. No pending row is open at either level.
