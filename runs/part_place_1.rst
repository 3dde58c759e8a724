Partition placement, first run
==============================

The first full synthesis of ``tmb_part`` gave 13,974 cells (12,994 without the
980 buffers that ABC leaves) and 209,625 um2 at the slow corner, with 2,110
flip-flops and 44 clock gates (43 inferred, 1 root gate). The floorplan stage
added 2,613 tie cells, most of them on the SRAMs' unused BIST inputs, and scan
replaced every flip-flop by ``sg13g2_sdfrbpq_1``.

The outline was derived again from these figures (see the partition flow
guide) and came out at 905.28 by 1,462.86 um, about 100 um lower than the
first estimate of the plan.

Timing at detailed placement, ideal clocks, 5% derates and uncertainty:

========= =========== =========== ========== ==========
Corner    Setup WNS   Setup TNS   Hold WNS   Hold TNS
========= =========== =========== ========== ==========
slow      +1.191 ns   0           -0.212 ns  -3.78 ns
fast      +2.677 ns   0           -0.087 ns  -1.45 ns
========= =========== =========== ========== ==========

The worst setup path is the SRAM read, ``B_CLK`` to ``B_DOUT`` (7.0 ns with the
derate) into ``u_banks.bank_data``. It read +0.76 ns until the tie cells of
the memories and the read-data registers were pulled beside the memory pins
after global placement, which brought it to +1.19 ns. The next paths are the
accumulate loop (+1.39 ns) and a bit-loading lane (+1.42 ns). Hold is not
repaired before the clock tree. A global route of the placed database finished
with no overflow (24.6% of the tracks used, 52% on Metal2).

Two port budgets were corrected in the constraints during the run.
``part_id`` feeds the notch compare without a register, and at 60% of the
period it read -1.33 ns, so it now gets a fixed 2 ns outside shift. ``scan_en``
and ``test_mode`` read -0.38 ns into the clock gates' SCE at the functional
period, so outside shift they get no outside delay and keep their hold checks.

Sign-off's early run on this database first failed its ``grid`` item (3,828
supply pins of repair buffers on no net) and ``sdc`` (no port entries for the
partition). A ``global_connect`` after detailed placement and the port entries
in the partition's sign-off configuration cleared both. Not checked at this
stage: clock tree, routing, antennas, DRC and LVS.
