Top-level mutants, notch copies and the end of LOAD
===================================================

The mutants of ``tmb_top`` were drawn and run against the twelve bench runs
with::

   signoff run signoff/tmb_top.toml -j 6 --only mutants --out build/mutants_top

The first run caught 27 of 30 mutants in the whole design and 18 of 20 in the
control logic, and left five survivors:

=== ========================================== ==========================================================
No. Place                                      Change
=== ========================================== ==========================================================
15  ``tmb_part_config.sv:84``, ``u_part3``     ``data_q[25]`` stuck at 0 into one ``notch_last`` register
90  ``tmb_part_config.sv:84``, ``u_part1``     Write condition of one ``notch_last`` register inverted
107 ``tmb_distance.sv:110``, ``u_part2``       ``!abort`` stuck at 1 in ``sending && !abort``
21  ``tech/ihp/tmb_ram_1p.sv:16``, ``u_part3`` ``write`` stuck at 0 in ``~write`` at ``A_REN``
23  ``tech/ihp/tmb_clock_gate.sv:10``          ``scan_en`` inverted at ``SCE`` of the root gate of ``u_part0``
=== ========================================== ==========================================================

Notch copies
------------

Mutants 15 and 90 each change one notch register in the copy of one
partition. Bit 9 of a last carrier in partition 3 (1,536 to 2,047) is always
set, so mutant 15 moves that notch 512 carriers down and out of partition 3.
Mutant 90 loads the register on every cycle without its own write, so after
the CTRL.start write its last carrier is 0 and the notch is lost in
partition 1. The registers hit here (6 for mutant 15, 0 for mutant 90) never
held a notch in that partition in the existing cases, and most of the notched
carriers there load 0 bits anyway, so neither change reached a tone-map
beat.

The new case ``notches`` (``model/gen_cases.py``) designs the symbols so that
every carrier loads 1 to 12 bits in every slot. A tone-map loading is then 0
exactly at the notched carriers, which the generator asserts, and any carrier
that a notch copy gains or loses changes a beat. Its four variants place
register n in partition (n + v) mod 4, one notch in each half of the
partition, so every register is used once in every partition. They also cover
both ends of a partition, single carriers and notches that cross into the
next partition. Variants 1 and 3 write the notch registers first and the rest
of the configuration after them. ``+test=limits`` runs them after the
``limits`` variants. Both mutants now fail in variant 1, with 15 mismatches
each, for example::

   15.log: BENCH FAIL tone map 0 beat 62: got 5c5a235aa14ab61623c15ba672627b31 expected 000000000000000000015ba672627b31
   90.log: BENCH FAIL tone map 0 beat 20: got 22b2166baac9bb36a96ab851673a355c expected 0000006baac9bb36a96ab851673a355c

Abort at the end of LOAD
------------------------

The partitions send their 7 partials about 550 cycles after the last
sounding beat of ``abort_a``, and an abort written over AHB reaches the
partitions about 10 cycles after the bench starts the write. A probe in a
scratch copy of the bench showed that the existing sweep in steps of 3 cycles
already landed two aborts (at +539 and +542) while the partials were being
sent. ``+test=abort`` now also sweeps from 48 to 30 cycles before the first
tone-map beat in steps of one cycle, and the probe showed 7 of these 19
aborts landing during the partials. Each abort is followed by ``abort_a``
variant 1, which has the same symbols and a different distance at every
boundary, so a partial left over from the aborted frame would show in DIST,
MAPS or the tone map.

Mutant 107 survives this sweep, and no test at the ports can catch it. It
raises ``dst_valid`` of partition 2 in the one cycle in which the partition
sees its registered abort, 4 cycles after ``abort_now``. The merge unit
stores partials only while the sequencer is in LOAD, and the sequencer is in
IDLE from the first edge after ``abort_now``. Nothing else reads
``dst_valid``, and a new frame passes through SOUND and rewrites all 28
partials before MERGE. The mutant is equivalent at the ports of ``tmb_top``.
Its proof did not finish within the time limit. A bench of ``tmb_part``
alone, which checks ``dst_valid`` at the partition port after ``ctl_abort``,
would catch it.

Survivors that no port shows
----------------------------

Mutant 21 drives ``A_REN`` high during the writes of the loading memory in
partition 3. With ``A_WEN`` and ``A_REN`` both high the IHP model writes the
word and also passes it to ``A_DOUT``. The word is captured as always, but
the emitter uses a captured word only three cycles after its own read, writes
happen only in LOAD and reads only in EMIT, and the first read of EMIT
replaces it. The memory contents and every port stay the same. Only the
macro pins differ, and the bench may not look inside the design.

Mutant 23 ties ``SCE`` of the root gate of partition 0 high in functional
mode, so the gate passes every clock edge and the partition's tree never
stops. All twelve runs pass with it. The registers behind the gate that load
on every edge, such as the read captures, hold nothing that is used after the
gate reopens. The change raises
idle power, which only a power measurement shows. In scan shift the mutant
holds ``SCE`` low, so the gate follows ``active_q`` instead of opening, but
the partition RTL ties its chains off. Only the scan shift simulation of the
stitched netlist can show that part.

Results
-------

============================= ======================== ========================
Item                          Before                   After
============================= ======================== ========================
All mutants caught            27 of 30 (90.0%)         28 of 30 (93.3%)
Control mutants caught        18 of 20 (90.0%)         19 of 20 (95.0%)
Survivors                     15, 21, 23, 90, 107      21, 23, 107
``+test=limits`` (ihp, RTL)   0.3 s                    0.4 s
``+test=abort`` (ihp, RTL)    3.6 s                    5.8 s
All twelve runs (ihp, RTL)    8.1 s                    10.9 s
============================= ======================== ========================

The equivalent and set-aside mutants (1, 3, 93 and 94) are the same in both
runs. The run times are wall-clock times from ``scripts/run_bench.sh`` on a
loaded machine. With the new tests ``scripts/run_bench.sh both`` passes every
run on both mappings, with the same figures (``symbol_cycles`` 256,
``tonemap_cycles`` 1092), and the sky130 runs take 22.6 s together. To
repeat one mutant, you run the ``.cmd`` file beside its log in
``build/mutants_top/mutants/runs/``.

The mutants cover the IHP wrappers only, because the design file lists them,
so the sky130 wrappers are not mutated. No check in the bench counts how
many aborts of the new sweep land during the partials. That count depends on
the phase between ``hclk`` and ``clk`` and was seen only with the probe.
