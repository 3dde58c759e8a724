Mutant survivors of release 1.0
===============================

The mutant check of the release 1.0 build (``release_1_0``, commit
``415d967``) left more survivors than the README listed at the time. The
README's list came from an earlier draw. The release build drew:

========== ======= ===================== ========================================================
Level      Draw    Caught                Survivors
========== ======= ===================== ========================================================
tmb_top    all     26 of 30              1, 4, 22, 25
tmb_top    control 18 of 20              94, 107
tmb_part   all     29 of 30              8
tmb_part   control 20 of 20              none
tmb_sky130 all     26 of 30 (2 proved    23, 25
                   equivalent)
tmb_sky130 control 18 of 20              94, 107
========== ======= ===================== ========================================================

Each survivor was traced through the RTL to the ports. None of them changes
a port of the top in any run that the interface allows, so no test in the
sign-off testbench can catch them. Five are equivalent at the ports, and
three change pins inside the design that only the project's bench script
can watch.

Survivors
---------

=== ====================================================== ================================================================
No. Change                                                 Why no port shows it
=== ====================================================== ================================================================
1   ``tmb_sequencer.sv:106``, bit 3 of ``load_seen`` set   All four partitions get the same controls and finish LOAD on
    after a failed frame                                   the same edge, so a preset bit never changes when LOAD ends.
                                                           Sign-off proved the same change equivalent on the sky130
                                                           mapping, whose sequencer RTL is the same (its mutant 2).
4   ``u_part3.u_distance.load_done`` never reset           The root gate is open in reset and ``dst_valid`` is held at 0,
                                                           so ``load_done`` loads 0 at the first edge in reset, before the
                                                           sequencer can read it. Proved equivalent on the sky130 mapping
                                                           (its mutant 5).
22  ``tmb_ram_1p.sv:16``, ``write`` stuck at 0 in          ``A_REN`` is high on every write in LOAD, so the macro also
    ``~write``                                             reads the written word. The emitter reads the memory only in
                                                           EMIT and uses the data three edges after its own read, so no
                                                           output changes. Only power and the macro pins change.
25  ``u_collector.pointer`` never reset                    ``pointer`` is read only while emitting, and the start of
                                                           every frame clears it first.
94  ``tmb_input_stage.sv:97``, ``!symbol_active`` stuck at  It differs only on a beat with ``eq_sop`` inside a symbol, which
    1 in ``opening``                                       is already malformed. The frame fails the same way, and only
                                                           tag registers change while ``smp_valid`` is low.
107 ``tmb_distance.sv:110``, ``!abort`` stuck at 1 in      The abort reaches the distance stage four cycles after the
    ``dst_valid``                                          sequencer has left LOAD, and the merge captures partials only
                                                           in LOAD.
8   ``tmb_gate_enable.sv:16`` (partition), enable flop's   The root gate never closes. Every register behind it has its own
    D stuck at 0                                           enable, so only the clock activity and power change.
=== ====================================================== ================================================================

Mutants 1 and 4 are equivalent by sign-off's own proof on the sky130
mapping, and 25, 94 and 107 by the reasons above, which were not proved
formally. Mutants 8 and 22 are not equivalent: they waste power.

Tests added
-----------

The sign-off testbench (``tb/tmb_tb.sv``) gained tests that probe around
these survivors and catch other faults, although none of the survivors. The
``reset`` runs now assert ``rst_n`` at random points in LOAD, at the end of
LOAD, around MERGE, at the first tone-map beat, in EMIT with ``tm_ready``
random, and in DONE with the interrupt raised. After each reset they check
the reset values and a low ``ahb_irq``, and then run a frame whose distances
all differ from the last. Every AHB transfer now also fails if
``ahb_hreadyout`` is low with no transfer in flight. The runs ``workload``
and ``idle`` are unchanged, so the cycle counts and the power activity stay
as they were.

The two new tests were each shown failing on a planted fault that the
earlier bench passed: ``ahb_hreadyout`` dropped for one cycle after each
read, and a ``STATUS`` done bit that survives the core reset. The AHB check
also catches the top's mutants 19 and 99.

The project's bench script (``scripts/run_bench.sh``) compiles checks bound
inside the design, which the sign-off testbench may not hold:

================================== ========================================================= =========
Bound to                           Check                                                     Mutants
================================== ========================================================= =========
``tmb_part``                       ``gclk`` rises exactly in the cycles after ``ctl_active``  8
                                   or ``cfg_wr`` was high (scan shift and the edge after a
                                   reset assertion are not judged)
IHP memory macros                  no enabled cycle without a read or a write, besides the   22
                                   earlier check on a read and a write in one cycle
``tmb_collector``                  ``pointer`` and ``sent`` are 0 at every falling clock     25
                                   edge in reset
================================== ========================================================= =========

The root-gate rule is exact, because the enable flop registers
``ctl_active | cfg_wr`` and the gate's latch passes it to the next edge.

Commands
--------

Sign-off's function checks with the new testbench::

   signoff run signoff/tmb_top.toml --only design,bench,coverage,mutants --out build/mutants_top
   signoff run signoff/tmb_part.toml --only design,bench,coverage,mutants --out build/mutants_part
   signoff run signoff/tmb_sky130.toml --only design,bench,coverage,mutants --out build/mutants_sky
   signoff run signoff/tmb_top.toml --only gatesim -D part_views=<release 1.0 views> --out build/mutants_gates

The bound checks were shown failing on a copy of ``rtl/`` with each mutant
planted behind a plusarg, so one build serves all of them. ``RTL_DIR``
points the bench script at the copy::

   RTL_DIR=$COPY scripts/run_bench.sh ihp "+test=workload"
   SKIP_BUILD=1 RTL_DIR=$COPY scripts/run_bench.sh ihp "+test=reset +seed=1 +plant=25" ...

The planted mutant 22 changes the loading memory of ``u_part3`` alone, as
the mutant tool does. The planted mutants 8 and 25 change the wrapper and
the collector for every instance. The planted 25 keeps ``pointer`` in reset,
where the mutant tool's version follows its next-state logic, which also
holds it there.

Results
-------

======= ============================== ================================ ===================================
No.     Release 1.0 (sign-off)         This bench (sign-off)            Bench script, ihp
======= ============================== ================================ ===================================
1       survived                       survived                         equivalent, no check
4       survived                       survived                         equivalent, no check
22      survived                       survived                         12 of 14 runs fail
25      survived                       survived                         both reset runs fail, ihp and sky130
94      survived                       survived                         equivalent, no check
107     survived                       survived                         equivalent, no check
8       survived                       survived                         14 of 14 runs fail
======= ============================== ================================ ===================================

Sign-off's scores are unchanged: ``tmb_top`` 26 of 30 and 18 of 20,
``tmb_part`` 29 of 30 and 20 of 20, ``tmb_sky130`` 26 of 30 (2 proved
equivalent) and 18 of 20. Gate simulation passed 24 of 24 runs on the
release 1.0 netlists with the new testbench. The planted mutant 8 also failed the workload run on the sky130 mapping,
in all four partitions. The runs ``idle`` and ``ahb`` pass with mutant 22,
because they never enter LOAD. The lines that the bench script printed::

   test=workload,plant=8        FAIL    1.4 s
       BENCH FAIL tmb_tb.dut.u_part0.u_root_gate_check: gated clock ran with ctl_active and cfg_wr low in the cycle before (cycle 28, 243000)
   test=reset,seed=1,plant=25   FAIL    2.4 s
       BENCH FAIL tmb_tb.dut.u_collector.u_reset_check: 400 held in reset (cycle 29718, 258428000)
       BENCH FAIL 1 mismatches in reset
   ... u_part3.u_loading_memory.u_ram.u_macro.u_port_a_check: read and write requested in one cycle at address 0 (cycle 18905, 164402000)

The copy with no plusarg passes. With the final files every clean run of
the bench script passes: 14 runs on each mapping with equal figures, and
``test=ahb`` and ``test=workload`` from ten random starts each.

Not run
-------

Mutants 25, 94 and 107 have no formal proof, because sign-off's prover did
not decide them within its time at the IHP top, and no other prover was run.
The sky130 mapping's survivor 23 (its root-gate enable stuck at 1) is the
same fault as 8, and its survivor 25 is the one above. A check that the
sign-off testbench could hold for 8, 22 or 25 would have to look inside the
design, which sign-off does not allow, so these remain survivors there.
