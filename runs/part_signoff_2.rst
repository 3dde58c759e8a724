Partition sign-off of the final layout
======================================

``make part-signoff`` (``signoff run signoff/tmb_part.toml -j 8``) judged the
layout after the hold repair (record part_eco_1) in 22 minutes. The verdict
was ``SIGNOFF FAIL`` with 25 checks passed::

   FAIL  structure    5 of 6 items passed, 15 s
   FAIL  electrical   18 of 19 items passed, 151 s
   PASS  slack        42 of 42 items passed, 151 s
   FAIL  equiv        4 of 6 items passed, 349 s
   FAIL  rtl          3 of 6 items passed, 579 s
   PASS  drc          3 of 3 items passed, 1332 s
   ERROR record       0 of 1 items passed, 0 s

========================= ============ ============ ============
Figure                    slow         typical      fast
========================= ============ ============ ============
Setup slack, ``func``     +0.496 ns    +1.919 ns    +2.360 ns
Hold slack, ``func``      +0.204 ns    +0.076 ns    +0.003 ns
Setup slack, ``shift``    +26.057 ns   +27.964 ns   +29.030 ns
Hold slack, ``shift``     +0.205 ns    +0.076 ns    +0.003 ns
Mean clock arrival        3.139 ns     1.988 ns     1.341 ns
========================= ============ ============ ============

Clock skew was 0.665 ns, port skew 0.448 ns and the worst clock slew
99.5 ps. Power on the workload was 9.78 mW (5.73 mW in the clock), and the
static drop 0.90 mV (0.08%). The router's checker, DRC (main rules, no
density), LVS, antennas, grid, placement, bench, coverage, mutants and gate
simulation passed.

``equiv`` and ``rtl`` failed because the configuration did not yet say that
scan is added after synthesis. With an ``[[inserted]]`` entry that holds
``scan_en`` at 0 and leaves out the scan ports, both passed in a second run
(``--only equiv,rtl --out build/part/signoff_logic``)::

   PASS  equiv        6 of 6 items passed, 12 s
   PASS  rtl          6 of 6 items passed, 27 s

Three items stay open and are listed in ``signoff/pending``. ``test_mode``
is a port that the RTL never reads. ``scan_out[0]`` to ``scan_out[2]`` have
no buffer, because placement does not buffer an output that a tie cell holds
and the stitch step then joined the port straight to the last flop. The
stitch step now adds a buffer, which takes effect from the next placement.
``record`` has no row yet in ``runs/signoff.csv``. The fast-corner hold slack
of 3 ps is real but thin.
