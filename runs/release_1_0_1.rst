Release 1.0.1
=============

Release 1.0.1 is commit ``d19c559``. It keeps the layout, RTL and
constraints of release 1.0 (``415d967``) and adds the testbench's new reset
and AHB tests, the bench script's bound checks (``mutants_3``), the plain
hand-off SDC with its check, and the package installs of ``.ci/run``
(``ci_install_1``).

It was cloned into a folder next to the project's own checkout, with
``build`` a link to an empty folder, and built with ``make signoff``
(``make -j3`` steps; 8 threads for the partition's flow and sign-off, 4 for
the top's flow, 8 for its sign-off). Each level was then signed off again
with ``signoff run --release`` in the same clone, whose ``runs/signoff.csv``
the recording runs had left unchanged. The run went through in one piece
and ended with ``signoff: PASS`` after 3 h 23 min. The machine was shared
with a CI run at low priority and with the release runs, each started as
soon as its level's recording run had passed.

Steps
-----

=========================== ======== ========== ==============================================
Step                        Result   Took       Notes
=========================== ======== ========== ==============================================
``part-final``              pass     75 min
``check-utilization``       pass                53.4% (297,393 um2 of cells) against 54%
``check-scan-part``         pass                4 chains shift through
``part-views``              pass                one corner per session
``part-signoff``            pass     22 min     SIGNOFF PASS, 29 checks
``top-final``               pass     49 min
``top-checks``              pass                TM2.bR and channels, each seen failing on a bad input
``check-scan-top``          pass                19 chains shift through at their traced lengths
``check-xprop``             pass                no unknown control output after reset
``top-signoff``             pass     22 min     SIGNOFF PASS, 30 checks
``check-flat-timing``       pass                every mode and corner
``handoff``                 pass                12 plain SDC files, one for each level, mode and corner
``check-handoff``           pass                slacks equal to sign-off's; negative tests fail as they must
``check-idle-power``        pass     56 min     12.0% in IDLE, 12.4% in SOUND (estimate)
``sky130-sta``              pass                WNS -0.804 ns (estimate)
``sky130-signoff``          pass     11 min     design, size, bench, coverage, mutants
=========================== ======== ========== ==============================================

The verdicts of the recording runs in the build. This clone sits next to the
project, so ``lock`` was compared at both levels, as it was not in
``release_1_0``::

   SIGNOFF PASS tmb_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tmb_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The release runs also compared ``record`` with ``runs/signoff.csv``::

   signoff run signoff/tmb_part.toml --release -j 8 --out build/signoff_release/tmb_part
   SIGNOFF PASS tmb_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/tmb_top.toml --release -j 8 -D variant=base --out build/signoff_release/tmb_top
   SIGNOFF PASS tmb_top: 31 passed; not applicable: frozen, rebuilt, faults

Figures
-------

The idle-power check printed the same lines as in ``release_1_0``::

   check_power: idle / full = 12.0% (limit 15%) ok
   check_power: sound / full = 12.4% (limit 15%) ok

Every figure in the two sign-off reports (90 at the top, 84 at the
partition) equals the one of ``release_1_0``, except the time that the RTL
simulation took (15.1 s against 13.8 s at the top, 15.5 s against 14.4 s at
the partition), which the longer ``reset`` runs explain.

=================================== ================ ================ ================
Figure                              Limit            Release 1.0      Release 1.0.1
=================================== ================ ================ ================
Partition setup, slow, ``func``     0 ns             +0.434 ns        +0.434 ns
Partition hold, fast                0 ns             +0.077 ns        +0.077 ns
Partition utilization               54%              53.4%            53.4%
Partition die area (goal)           1,365,000 um2    1,324,298 um2    1,324,298 um2
Partition power, workload, typical  recorded         6.40 mW          6.40 mW
Top setup, slow, ``func``           0 ns             +0.390 ns        +0.390 ns
Top hold, fast                      0 ns             +0.045 ns        +0.045 ns
Top port skew, ``clk``, slow        0.5 ns           0.429 ns         0.429 ns
Top clock-pin slew, typical         150 ps           104 ps           104 ps
Top die area (goal)                 7,020,000 um2    7,008,991 um2    7,008,991 um2
Top power, workload, typical        recorded         33.2 mW          33.2 mW
Top IR drop                         recorded         1.08 mV          1.08 mV
Flat timing, setup and hold         0 ns             +0.390, +0.045   +0.390, +0.045
Cycles per symbol, tone-map latency 256, 2,500       256, 1,092       256, 1,092
Idle power against full load        15%              12.0%, 12.4%     12.0%, 12.4%
Mutants caught, top (all, control)  85%, 70%         26/30, 18/20     26/30, 18/20
Mutants caught, partition           85%, 70%         29/30, 20/20     29/30, 20/20
=================================== ================ ================ ================

The mutant draw is the same as in release 1.0, and so are its survivors (1,
4, 22, 25, 94 and 107 at the top, 8 at the partition), as ``mutants_3``
explains.

Hand-off views
--------------

``make check-handoff`` found the 12 hand-off SDC files plain, timed both
levels from the hand-off views and those files alone, and read sign-off's
slacks to the picosecond at every level, mode and corner::

   check_handoff: manifest: 29 rows, 29 views expected, 0 problems
   check_handoff: plain SDC: tmb_top_func_slow.sdc, 45 commands, 0 problems
   check_handoff: level    mode  corner               setup  sign-off     ps      hold  sign-off     ps
   check_handoff: tmb_part func  slow_1p08V_125C     0.4337    0.4337    0.0    0.3381    0.3381    0.0  ok
   check_handoff: tmb_part func  fast_1p32V_m40C     2.2602    2.2602    0.0    0.0770    0.0770    0.0  ok
   check_handoff: tmb_top  func  slow_1p08V_125C     0.3903    0.3903    0.0    0.0652    0.0652    0.0  ok
   check_handoff: tmb_top  func  fast_1p32V_m40C     2.7338    2.7338    0.0    0.0446    0.0446    0.0  ok
   check_handoff: tmb_top  shift fast_1p32V_m40C    29.3998   29.3998    0.0    0.0447    0.0447    0.0  ok
   check_handoff: PASS
   check_handoff: with_source.sdc line 2: source is not an SDC command
   check_handoff: with_proc.sdc line 2: proc is not an SDC command

The plain SDC check failed, as it must, on copies with a ``source`` line, a
procedure and a variable, and the GDS count failed on a top with one
partition removed. The reference pins and mean latencies in the files equal
those of release 1.0 (Integration notes, Hand-off views).

The views stay in the build folder and are not committed.

Not signed off
--------------

The sky130 reference is synthesized only, as the requirements ask, so its
sign-off stays PARTIAL (design, size, bench, coverage and mutants pass), and
no release run was made for it. No pending row is open at either level.
