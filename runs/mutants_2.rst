Pin checks for the memory and clock-gate survivors
==================================================

Mutants 21 and 23 of ``tmb_top`` survive every bench run, because they
change only pins inside the design (see "Top-level mutants, notch copies and
the end of LOAD", section "Survivors that no port shows"). The loading memory
of each partition is an ``RM_IHPSG13_1P_512x32_c2_bm_bist`` that is written
in LOAD and read in EMIT. Mutant 21 holds its ``A_REN`` high during the
writes, so the macro is asked to read and write in one cycle. The IHP model
then writes the word and also drives it on ``A_DOUT``.
Mutant 23 inverts ``SCE`` of the root gate of ``u_part0``. The testbench holds
``scan_en`` low, so in functional mode the gate passes every clock edge and
only idle power changes.

The new file ``tb/tmb_port_check.sv`` binds checks to these pins. Like the
partition gate check, it looks inside the design, so only
``scripts/run_bench.sh`` compiles it. Each check reports through
``tmb_tb.fail``, names its instance and reports only its first violation, so
the run goes on to its own results. Every check judges nothing until it has
seen the core reset (``rst_n`` low at a clock edge), because a random start
fills the pins with random values before the reset.

The checks are:

========================================= ======================================== ==========================
Bound to                                  Check at every clock edge                Build
========================================= ======================================== ==========================
``RM_IHPSG13_1P_512x32_c2_bm_bist``       ``A_REN`` low while ``A_MEN`` and        ihp
                                          ``A_WEN`` are high
``RM_IHPSG13_2P_512x32_c2_bm_bist``       the same rule on port A and on port B    ihp
``sky130_sram_2kbyte_1rw1r_32x512_8``     port 1 never reads the address that      sky130
                                          port 0 writes in the same cycle
``tmb_clock_gate`` (``u_cell.SCE``)       ``SCE`` equal to ``scan_en`` of the top  ihp and sky130
========================================= ======================================== ==========================

A bind to a macro can only compile in the build that holds the macro's
model, so ``run_bench.sh`` now defines ``KIT_IHP`` or ``KIT_SKY130`` and the
file binds the memory checks of that kit alone. Port 0 of the sky130 macro
has a single write enable and cannot be asked to read and write at once. Its
check is therefore the OpenRAM rule on the two ports, which the model also
reports as a warning. The clock gate check is bound to the wrapper of both
kits, since both name the cell ``u_cell`` and its test pin ``SCE``.

Commands
--------

The clean runs used the repository with the new file::

   BENCH_WORK=$WORK scripts/run_bench.sh both "+test=workload" "+test=gaps" "+test=restart"
   BENCH_WORK=$WORK scripts/run_bench.sh random
   BENCH_WORK=$WORK SKIP_BUILD=1 scripts/run_bench.sh both

Each mutant was planted in its own copy of the repository made with
``git archive``, with ``run_bench.sh`` and the new file copied in, and the
workload run and then all 14 runs were made on the ihp mapping::

   scripts/run_bench.sh ihp "+test=workload"
   SKIP_BUILD=1 scripts/run_bench.sh ihp

The mutant tool changes one instance only. Here the wrapper itself was
changed, so mutant 21 holds ``A_REN`` high in the loading memory of all four
partitions, and mutant 23 inverts ``SCE`` in all ten clock gates:

=== ================================== ==========================================================
No. File                               Change
=== ================================== ==========================================================
21  ``rtl/tech/ihp/tmb_ram_1p.sv``     ``.A_REN (enable & ~write)`` to ``.A_REN (enable & ~1'b0)``
23  ``rtl/tech/ihp/tmb_clock_gate.sv`` ``.SCE (scan_en)`` to ``.SCE (~scan_en)``
=== ================================== ==========================================================

The ties of the two-port banks are folded away by Verilator in the clean
build. A third copy with ``.A_REN (wr_en)`` in ``rtl/tech/ihp/tmb_ram_2p.sv``
was run to show that the bank checks are in place.

Results
-------

With the new file every clean run passes, and the figures are the same on
both mappings::

   test=workload                PASS    0.4 s
   test=gaps                    PASS    0.6 s
   test=restart                 PASS    0.4 s
   == ihp: all runs pass
   test=workload                PASS    0.7 s
   test=gaps                    PASS    0.8 s
   test=restart                 PASS    0.9 s
   == sky130: all runs pass
   == figures match between ihp and sky130

The random start (``ahb`` and ``workload`` from 10 seeds) passes all 20
runs, and all 14 default runs pass on both mappings. The OpenRAM model printed
no read-write warning in any sky130 run.

Mutant 21 fails at the first write of LOAD, and the script exits with 1::

   BENCH FAIL tmb_tb.dut.u_part3.u_loading_memory.u_ram.u_macro.u_port_a_check: read and write requested in one cycle at address 0 (cycle 18905, 164402000)
   FIGURE symbol_cycles 256
   FIGURE tonemap_cycles 1092
   BENCH FAIL 4 mismatches in workload
   == some runs fail

Mutant 23 fails in every gate at the first clock edge after the core reset
is released, and the script exits with 1::

   BENCH FAIL tmb_tb.dut.u_part0.u_root_gate.u_scan_check: SCE is 1 with scan_en 0 (cycle 24, 213000)
   BENCH FAIL 10 mismatches in workload
   == some runs fail

The bank mutant fails in all 16 banks, for example::

   BENCH FAIL tmb_tb.dut.u_part0.u_banks.g_bank[0].u_ram.u_macro.u_port_a_check: read and write requested in one cycle at address 0 (cycle 12733, 110731000)

In every mutant run the only failures came from the new checks, and the
workload figures were unchanged.

========================== ================================ ================================
Mutant (ihp, 14 runs)      Before (committed script)        After (with the new file)
========================== ================================ ================================
21, loading memory         0 failing runs, exit 0           12 failing runs, exit 1
23, clock gates            0 failing runs, exit 0           14 failing runs, exit 1
Survivors of these two     21, 23                           none
========================== ================================ ================================

Mutant 21 passes ``idle`` and ``ahb``, which never enter LOAD. The "before"
column was run on two further copies with the same mutant RTL and the
committed ``run_bench.sh``, which does not compile the new file.

Not checked
-----------

The sign-off mutant check compiles only the bench files of the design
description (``tb/tmb_tb.sv``), and that bench may not look inside the
design. It cannot use bind checks, so its score stays at 28 of 30, with 21,
23 and 107 as survivors. The mutants were planted in the wrappers, not in
the one instance that the mutant tool changes. The sky130 checks were not
shown to fail, because no mutant of the sky130 wrappers was run. Scan shift
is not covered, since the bench holds ``scan_en`` low, and the part of
mutant 23 that shows in shift is left to the scan shift simulation of the
stitched netlist.
