Top ECO stage on sign-off's capacitance
=======================================

Three trials of the top's ECO stage on the routed top of run
``tree_revision_1`` (its ``5_route.odb``, the partition views of that run),
each a flow variant of its own in the project's build folder
(``make top-orfs-finish TOP_VARIANT=...``, 4 threads), then
``signoff run signoff/tmb_top.toml --only timing -D variant=...`` into a
folder of its own. They are trials, not sign-off runs.

Cause
-----

Sign-off failed one endpoint of ``tree_revision_1``'s top, the enable of the
collector's block gate, at -0.077 ns, while the ECO stage had read +0.21 ns of
worst setup and the flow's final report +0.147 ns. The same netlist and
constraints in one OpenSTA session gave +0.240 ns on the sequencer path with
the flow's ``6_final.spef`` and -0.077 ns with sign-off's
``slow_1p08V_125C.spef``. The two files differ only in their header: sign-off
writes ``*C_UNIT 1.12 PF`` at the slow corner and ``0.88 PF`` at the fast
one (its corners use maximum and minimum RC), and the flow's extraction is
nominal. The last cell of that path, an ``sg13g2_nand3_1`` driving 50 fF at
0.7 ns of slew, makes it sensitive to the wire's capacitance. The flow now
reads its extraction with sign-off's unit for each corner
(``flow/corner_rc.tcl``, commit ``310e13c``); ``corner_rc`` was seen to fail
on a SPEF whose unit is already scaled and on an unknown corner.

Trials
------

====== ==================================================== ============ ================ =============
Trial  ECO stage                                            Stage start  Stage after      Sign-off
                                                                         repair (setup)   setup / hold
====== ==================================================== ============ ================ =============
eco1   sign-off's capacitance, setup repair below 0.1 ns    -0.03 ns     +0.10 ns         -0.062 / +0.111
eco2   as eco1, chains removed by ``remove_buffers``        -0.03 ns     stopped (GRT-0703)
eco3   chains removed in the database, setup below 0.3 ns   -0.03 ns     +0.37 ns         +0.346 / +0.106
====== ==================================================== ============ ================ =============

eco1: the stage resized two cells and swapped four pins, then stopped at its
margin (RSZ-0062, with ``makeBufferedNet`` failing on the path's drivers).
After hold repair (128 buffers) and the reroute of every signal net,
sign-off failed the same enable by 0.062 ns, now from partition 0's
``tmo_valid``: that path runs through 11 ``rebuffer*`` cells of drive 1 in
series (``rebuffer10789`` to ``rebuffer10799``, 1.2 ns, about 5 fF between
them), which the setup repair after the tree had left (they exist from
``4_cts.odb`` on). The reroute cost the path 0.16 ns against the stage's own
figure.

eco2: ``remove_buffers`` on the chain inside the stage's incremental route
stopped with GRT-0703 (no segment connects to the pin position) while it
merged the buffers' global routes.

eco3 (commit ``64f971d``): ``flow/tmb_top/eco_chains.tcl`` finds every chain
of three or more ``rebuffer*`` cells, each the only load of the one before
(one chain here), connects the chain's last load to its input net, and
deletes the cells and their nets; the incremental route then routes the
changed net. The setup repair, now below 0.3 ns, resized 7 cells and the
stage read +0.37 ns; hold repair added 128 buffers. Sign-off's timing
checks passed (8 of 8 run): setup +0.346 ns at the slow corner (worst path
from the reset synchroniser into a clock gate), hold +0.106 ns.

The chain's merged net has no extracted wire until the reroute, so the
stage's figure for that path is optimistic by its wire delay; the 0.3 ns
margin is set for that and for the 0.16 ns the reroute cost in eco1.
