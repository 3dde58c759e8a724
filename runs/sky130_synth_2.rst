sky130 reference on the RTL with the new clock gating
=====================================================

The sky130 reference was synthesized and timed again while the RTL changes
for idle power were under way: the partition's root-gate enable moved into the
wrapper ``tmb_gate_enable``, its configuration registers moved behind the root
gate, and the top got block clock gates. The run records the cell count by
level and kind and explains it against the IHP synthesis of
``make_signoff_1`` (71,379 cells against 47,788).

Sources
-------

The checkout stood at commit ``8aa9207`` (``git log -1 --format=%h``) with
the changes not yet committed. At the second copy described below,
``git status --short rtl`` showed::

    M rtl/part/tmb_part.sv
    M rtl/part/tmb_part_config.sv
    M rtl/top/tmb_collector.sv
    M rtl/top/tmb_collector_lane.sv
    M rtl/top/tmb_input_stage.sv
    M rtl/top/tmb_merge.sv
    M rtl/top/tmb_top.sv
   ?? rtl/tech/ihp/tmb_gate_enable.sv
   ?? rtl/tech/sky130/tmb_gate_enable.sv

Because the RTL changed during the work, ``rtl/``, ``constraints/`` and
``flow/tmb_sky130/`` were copied twice and each copy was built on its own.
The first copy held only the partition's changes. The second, taken 24
minutes later, also held the top's block gates (198 lines added and 87 removed
in ``rtl/``, by ``git diff --stat``). The figures of this record come from the
second copy. Synthesis and timing were also repeated on an export of commit
``8aa9207`` (``git archive``), whose synthesis inputs equal those of
``make_signoff_1``.

Commands
--------

``make sky130-synth`` and ``make sky130-sta`` always write to
``build/sky130``, so their two commands were run by hand in each copy, with
``SKY130_OUT`` set to a build folder of its own::

   SKY130_OUT=$OUT TMPDIR=/tmp yosys -q -l $OUT/synth.log -c flow/tmb_sky130/synth.tcl
   SKY130_OUT=$OUT openroad -no_splash -exit -threads 3 flow/tmb_sky130/sta.tcl

Synthesis took 78 s and timing 24 s. The IHP syntheses were repeated in the
export with the project's targets::

   make part-synth NUM_CORES=3
   make part-floorplan NUM_CORES=3
   make top-synth TOP_CORES=3

The floorplan was needed only for the partition abstract that the top reads.
The cells were sorted by kind from their names in the hierarchical netlists,
and an extra OpenSTA session on the same netlist counted the failing endpoints
and timed the memory paths.

Results
-------

Yosys counts the 20 memories with the cells, and sign-off's count leaves them
out, as the 47,808 and 47,788 cells of commit ``8aa9207`` show::

    48088  6.2E+06 tmb_top
        1 1.52E+06   tmb_part$tmb_top.u_part0

OpenROAD buffered the high-fanout nets and timed the netlist::

   [INFO RSZ-0038] Inserted 5592 buffers in 7675 nets.
   worst slack max -0.804
   tns max -102.488
   worst slack min -0.601

The worst path starts at ``u_part0.u_sample_pipe.g_lane[0].u_error_power.square_i[3]``
and ends at ``u_part0.u_sample_pipe.power[11]``, the sum, shift and
saturation of the error-power unit::

     2    0.007    0.187    0.895    2.069 v _47985_/X (sky130_fd_sc_hd__maj3_1)
     2    0.007    0.187    0.904    2.973 v _47987_/X (sky130_fd_sc_hd__maj3_1)
    ...
                                    12.625   data arrival time
                                    11.821   data required time
                                    -0.804   slack (VIOLATED)

All 128 failing endpoints are error-power register bits, 32 in each
partition. The bank read from ``dout1`` into its register has +5.195 ns and
the worst memory input +2.872 ns. Both rest on the typical-only view. The 48
hold misses are not repaired, the worst being the removal check of
``hresetn`` at -0.601 ns.

===================== ========= =========== ================= ==========
Kind                  Top       ``u_part0`` ``u_part1`` to    Total
                                            ``u_part3``, each
===================== ========= =========== ================= ==========
Flip-flops            3,431     2,110       2,110             11,871
Clock gates           141       54          54                357
Adders, majority, XOR 177       1,599       1,576             6,504
Multiplexers          343       355         353               1,757
Inverters             146       345         358               1,565
Tie cells             16        9           9                 52
Other logic           3,389     5,623       5,650             25,962
**All**               **7,643** **10,095**  **10,110**        **48,068**
===================== ========= =========== ================= ==========

Of the 357 clock gates, 10 have ``SCE`` on ``scan_en``: the four root gates and
the six block gates of the top's RTL. The 347 that synthesis inserts keep
``SCE`` tied low, because the reference has no scan step. The root-gate enable
maps to ``sky130_fd_sc_hd__dfstp_1`` with an ``or2`` ahead of its D input.

================================= =========== ================ =================
Figure                            ``8aa9207`` RTL at the first RTL at the second
                                              copy             copy
================================= =========== ================ =================
Cells, top's own logic            7,360       7,360            7,643
Cells, ``u_part0``                10,104      10,097           10,095
Cells, each other partition       10,108      10,110           10,110
Cells, whole design               47,788      47,787           48,068
Flip-flops                        11,835      11,835           11,871
Clock gates                       350         354              357
Gates with ``SCE`` on ``scan_en`` 4           4                10
Buffers added before timing       5,515       5,516            5,592
Setup WNS (estimate)              -0.804 ns   -0.804 ns        -0.804 ns
Setup TNS (estimate)              -102.488 ns -102.488 ns      -102.488 ns
Hold WNS                          -0.601 ns   -0.601 ns        -0.601 ns
================================= =========== ================ =================

The top's RTL changes add 36 flip-flops and 283 cells to the top and take 172
multiplexers out of it. The slack does not move, because the worst path lies in
the partition's error-power unit, which did not change.

Against the IHP synthesis
-------------------------

The repeated IHP syntheses gave the totals of ``make_signoff_1``. The
partition's count holds its 5 memories and the top's its 4 partitions::

       13979 8.92E+05 cells
       15487 4.01E+06 cells

That is 15,483 + 4 x 13,974 = 71,379 cells. The split by kind and its explanation
stand in the plan (Plan of the tone-map builder, Sky130 reference). In short,
the flip-flops agree (11,835 and 11,834), and the difference comes from the
5,484 buffers that ABC leaves in the IHP netlist, from the smaller IHP cell
set (no majority or three-input XOR cell and few AND-OR-invert cells), and
from the IHP top of that run being synthesized without clock gating.

Not done
--------

``sky130-signoff`` was not run on these netlists, and no testbench ran on
them. The reference script does not open its inserted gates in reset, as the
IHP synthesis now does, since the reference is not simulated at gate level.
The RTL was not committed when it was copied, so the figures hold only for the
copy described above.
