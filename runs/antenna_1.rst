Antenna diodes at the memories and partitions
=============================================

This run laid both levels out again with antenna diodes beside every memory
input and on every gate that a memory output drives, and checked the kit's
antenna rule on each level's GDS with the metal and gates inside the memories
and partitions. It is not a release: the partition was built in two steps
in the project's build folder, and ``make signoff`` then ran in the same
folder with the partition's layout up to date (How it ran). Figures are compared with run
``release_1_2`` (commit ``003dcad``).

The fault
---------

Sign-off's ``antenna`` check runs ``check_antennas`` on the routed wires. It
sees a memory pin's gate area from the memory's LEF, but neither the wire
inside the memory nor the gates that the wire reaches. The memory's LEF gives
that wire a ratio of up to 82 (``ANTENNAMAXAREACAR``), 41% of the limit of
200. The kit's antenna deck reads both from the GDS, but counts a net as
protected if any driver or diode is on it, even one that joins only through
a metal layer above the one being checked.

``scripts/antenna_gds.py`` makes a copy of the kit's deck at every run, in
which a driver or diode protects a gate only from the metal layer that joins
it, and every net is held to the limit without a diode (Ant.b, 200); it runs
the copy on a GDS and fails on any marker. ``scripts/antenna_gds_test.py``
runs it on three layouts of its own: a gate of 0.2 um2 with a Metal2 wire of
60 um2 fails on Metal2 at a ratio of 300.8; the same gate with a diode joined
on Metal1 passes; with the diode joined only through Metal3 it fails on
Metal2 again, and the kit's own deck finds nothing in that layout.

Release 1.2's partition flow was built again at ``5d3cba0`` in a clone (8
threads, as in the release) and checked (``antenna_gds.py``, 5 min at 4
threads): 74 markers on 16 gate shapes, two for each of eight memory inputs,
all inside the memories::

   Memory           Pins near the marker                     Worst cumulative ratio  First layer
   bank 0           port A address (y = 387 um)              260.4                   Metal3
   bank 0           B_CLK, B_MEN (y = 347 um)                215.1                   Metal3
   bank 2           A_DIN[18] (y = 260 um)                   213.9                   Metal2
   bank 1           port A address (y = 1,081 um)            210.6                   Metal4
   bank 1           port B address (y = 1,028 um)            208.8                   Metal4
   loading memory   A_DIN[29] (y = 1,370 um)                 204.8                   Metal4
   loading memory   A_DIN[11] (y = 1,106 um)                 203.3                   Metal3
   bank 3           port B address (y = 1,079 um)            201.8                   Metal4

The pins are named by the memory input pins within 1.5 um of the marker's
height; the deck marks the gates inside the memory, about 54 um from its pin
edge, so a marker that lies between two pins of a group is not tied to one of
them.

The change
----------

``flow/macro_diodes.tcl`` puts an ``sg13g2_antennanp`` beside every input of
a hardened block, outside its halo, and on every gate that a block's output
drives, unless the net already has a diode within 100 um of that pin. The
partition calls it before global routing (``pre_global_route.tcl``), and both
levels call it again in the ECO stage after its repairs, since a buffer that
takes a block's pin makes a new net. Inputs tied to a constant keep their own
tie cell, whose output diffusion protects the gate as a diode does: each tie
cell is at most 73 um from its pin, and that much wire adds a ratio of about
73 to the memory's 82.

In the partition the global-route stage placed 261 diodes at memory inputs
(8 more inputs share a net and its diode with the pin beside them: MEN with
WEN or REN), at a median of 17.4 um and at most 50.2 um from their pins, and
160 on gates on memory outputs; 1,135 tied inputs kept their tie cells
(median 15.9 um, at most 72.5 um). The ECO stage added 5
on gates that its repairs moved. The partition now holds 630 diodes: 170 at
its inputs, 426 at the memories, 34 from the flow's own antenna repair
(release 1.2: 170 and 94).

First pass and the ECO stage
----------------------------

The first pass (commit ``e9f3c99``) gave no marker on the partition's GDS, but
its sign-off failed one path at the slow corner: ``cfg_wr`` to the root-gate
enable flop, -0.022 ns. The ECO stage's hold repair had put a 0.65 ns delay
cell (``dlygate4sd3_1``) at the port, where the stage read +0.13 ns of worst
setup afterwards, and the reroute took at least 0.15 ns more. The hold repair
accepts a buffer wherever a path's setup slack covers its hold deficit, which
can be much less than the buffer's delay. Commit ``2224732`` therefore repairs
setup again after the hold buffers, by sizing and pin swaps only, then hold
once more without going below the setup margin, and raises the partition's
``PART_ECO_SETUP_MARGIN`` from 0.1 to 0.3 ns, the top's value. On the same
routed database the stage then resized one gate on that path and read +0.36 ns
of worst setup.

The first top (built with the first-pass partition's views) gave 24 markers on
one net: the input of ``wire10901``, a ``buf_8`` in the channel between
partitions 1 and 2, at 200.2 from Metal4 on, which ``check_antennas`` had
passed. Commit ``4f001fc`` makes the ECO stage's first antenna round take
every net within ``ECO_ANTENNA_MARGIN`` of the limit: 10% at the top, 0 in the
partition, whose GDS had no net over the limit in either pass.

How it ran
----------

The partition's first pass (``e9f3c99``): ``make part-cts`` and ``make
part-final`` in the project's build folder (8 threads). A first ``make
signoff`` redid global route onward (27 min), because the global-route hook
had changed in a comment, and was stopped after the partition's sign-off had
failed (above) and a top had been routed with those views. The ECO stage of
``2224732`` ran on a copy of that routed database in a folder of its own
(``make PART_WORK=... part-final``, ``6_1_fill`` onward, 11 min), which then
took the place of ``build/part``. A second ``make signoff`` was stopped when
the top reached detailed routing, to take the top's ECO change (``4f001fc``).
The third, at ``4f001fc``, found the partition's layout up to date, rebuilt
the top from synthesis (the partition's views are written anew in every run)
and ran every step (``make -j3`` steps, 8 threads for the partition's flow and
both sign-offs, 4 for the top's flow and the GDS antenna checks), beside a CI
run at ``2c68d2c``:

=========================== ======== ==============================================
Step                        Result   Notes
=========================== ======== ==============================================
``part-final``              pass     up to date
``part-views``              pass     one corner per session
``check-utilization``       pass     52.8% (294,147 um2 of cells) against 54%
``check-scan-part``         pass     4 chains shift through
``check-antenna-part``      pass     0 markers, 7 min
``part-signoff``            pass     16 min; SIGNOFF PASS, 29 checks
``sky130-sta``              pass     WNS -0.804 ns (estimate), as before
``sky130-signoff``          pass     design, size, bench, coverage, mutants
``top-final``               pass     46 min from synthesis; 391 cells added by the ECO stage
``top-checks``              pass     TM2.bR and channels, each seen failing on a bad input
``check-scan-top``          pass     19 chains shift through at their traced lengths
``check-xprop``             pass     no unknown control output after reset or frame start
``check-antenna-top``       pass     0 markers, 15 min
``top-signoff``             pass     14 min; SIGNOFF PASS, 31 checks
``check-flat-timing``       pass     every mode and corner (below)
``handoff``, check          pass     every slack equal to sign-off's to 0.1 ps
``check-idle-power``        pass     44 min with both models built; 6.7% in IDLE, 7.2% in SOUND (estimate)
=========================== ======== ==============================================

``make signoff`` ended with ``signoff: PASS`` after 1 h 44 min (01:47 to
03:31).

Results
-------

Both levels gave SIGNOFF PASS with the locked limits compared (``lock``
passed), and both recording runs rewrote ``runs/signoff.csv`` with this run's
figures::

   signoff run signoff/tmb_part.toml -j 8 --record
   SIGNOFF PASS tmb_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   signoff run signoff/tmb_top.toml -j 8 --record -D variant=base
   SIGNOFF PASS tmb_top: 31 passed; not applicable: frozen, rebuilt, record

``signoff/pending`` holds one row, with a key of the project's own, for the
part of the antenna rule that sign-off cannot see; sign-off passed with it.
Release runs on the same layout, in the project's own checkout, with ``lock``
and the record compared::

   signoff run signoff/tmb_part.toml --release -j 6 --out build/signoff_release/tmb_part
   SIGNOFF PASS tmb_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/tmb_top.toml --release -j 8 -D variant=base --out build/signoff_release/tmb_top
   SIGNOFF PASS tmb_top: 32 passed; not applicable: frozen, rebuilt

The GDS antenna checks::

   antenna_gds: build/part/results/ihp-sg13g2/tmb_part/base/6_final.gds, cell tmb_part: 31 rules, 0 markers
   antenna_gds: pass, no antenna marker on tmb_part
   antenna_gds: build/top/results/ihp-sg13g2/tmb_top/base/6_final.gds, cell tmb_top: 31 rules, 0 markers
   antenna_gds: pass, no antenna marker on tmb_top

=================================== ================ ================ ================
Figure                              Limit            Release 1.2      antenna_1
=================================== ================ ================ ================
GDS antenna rule, partition         no marker        74 (8 nets)      0
GDS antenna rule, top               no marker        not run          0
Partition diodes                    recorded         264              630
Partition setup, slow, ``func``     0 ns             +0.333 ns        +0.213 ns
Partition hold, fast                0 ns             +0.119 ns        +0.098 ns
Partition insertion, slow, mean/max recorded         2.032 / 2.375    2.020 / 2.414
Partition skew, slow                at most 0.595    0.592 ns         0.637 ns
Partition port skew                 0.5 ns           0.343 ns         0.394 ns
Partition clock-pin slew, typical   150 ps           86.4 ps          76.1 ps
Partition utilization               54%              52.7%            52.8%
Partition cell area                 recorded         295,254 um2      297,576 um2
Partition power, workload, typical  recorded         5.43 mW          5.44 mW
Partition IR drop                   recorded         0.44 mV          0.45 mV
Partition mutants (all, control)    85%, 70%         29/30, 20/20     29/30, 20/20
Top setup, slow, ``func``           0 ns             +0.470 ns        +0.568 ns
Top hold, fast                      0 ns             +0.077 ns        +0.070 ns
Top clock latency (mean)            recorded         3.606 ns         3.785 ns
Top port skew, ``clk``, slow        0.5 ns           0.433 ns         0.452 ns
Top clock-pin slew, typical         150 ps           107 ps           112 ps
Top cells at synthesis              recorded         9,905            9,905
Top cell area                       recorded         370,216 um2      371,861 um2
Top power, workload, typical        recorded         27.8 mW          27.8 mW
Top clock power (sign-off)          recorded         2.36 mW          2.34 mW
Top IR drop                         recorded         0.54 mV          0.45 mV
Top mutants (all, control)          85%, 70%         26/30, 18/20     26/30, 18/20
Cycles per symbol, tone-map latency 256, 2,500       256, 1,092       256, 1,092
Flat timing, setup and hold         0 ns             +0.470, +0.109   +0.740, +0.094
Idle power against full load        15%              6.8%, 7.2%       6.7%, 7.2%
=================================== ================ ================ ================

The partition's insertion delay and skew are ``make part-clock``'s at the
slow corner (sign-off's ``clocks`` figures agree: 2.020 ns and 0.637 ns).
Release 1.2's partition flow built again at ``5d3cba0`` gives release 1.2's
figures exactly (1.783, 2.032 and 2.375 ns, skew 0.592 ns). The latest
register is ``u_config.addr_q[0]`` in both, at 2.375 ns there and 2.414 ns
here, and the earliest moved from 1.783 to 1.777 ns, so the skew is now
0.637 ns, over release 1.0.1's 0.595 ns, which release 1.1 took as its aim.
This is not a sign-off limit: the port skew is 0.394 ns against 0.5 ns.

The partition's GDS check took 5 min alone and 7 min beside other steps, the
top's 15 to 18 min, at 4 threads. The partition's worst setup path is the
one that the first pass missed, ``cfg_wr`` into the root-gate enable flop, now
at +0.213 ns (0.12 ns below release 1.2's worst); its worst hold is a bank's
write data, +0.098 ns. With the diodes' load on the memory nets every slew and
capacitance stayed within its limit (``electrical`` passed). The sign-off
mutant draw is the same as release 1.2's and leaves the same survivors (1, 4,
22, 25, 94 and 107 at the top, 8 at the partition).

``make check-flat-timing``::

   check_flat_timing: mode   corner            setup WNS        TNS   hold WNS        TNS   with ports: setup    hold
   check_flat_timing: func   slow_1p08V_125C       0.740      0.000      0.264      0.000               0.435   0.166  ok
   check_flat_timing: func   typ_1p20V_25C         3.752      0.000      0.162      0.000               1.851   0.055  ok
   check_flat_timing: func   fast_1p32V_m40C       5.407      0.000      0.094      0.000               2.649  -0.011  ok
   check_flat_timing: PASS

(``shift`` gave the same hold figures.) Port paths are printed and not
judged, as since ``check_flat_timing_1``; the worst, -0.011 ns at the fast
corner (-0.037 ns in release 1.2), counts its budget from the register
nearest the mean of both levels, and sign-off of the top, which counts it
from the top's own mean, passed.

``make hold-gap`` on this run's databases (fast corner, near-critical
endpoints, from the ECO stage's extraction to sign-off's)::

   hold-gap: part, eco to sign-off
   Group                   Count     Min   1st %   5th %   Near  Near min  worst near
   All                      7244  -0.388  -0.025  -0.016   2587    -0.118  u_banks.g_bank[1].u_ram.u_macro/A_DIN[5] (+0.270 to +0.152)
   hold-gap: top, eco to sign-off
   All                      9752  -0.111  -0.019  -0.007   4851    -0.061  u_regfile.bridge_rdata[14]$_SDFFCE_PP0P_/D (+0.154 to +0.094)

The partition's near-critical loss, 0.118 ns, is 0.013 ns more than release
1.2's and 0.002 ns under the stage's 0.12 ns hold margin; the top's, 0.061 ns,
is 0.005 ns more. From global route to sign-off the near-critical losses were
0.147 ns (partition) and 0.153 ns (top).
