Flat timing of the top with its four partitions
===============================================

The top's routed netlist was linked with the partition's routed netlist in
OpenSTA, with the top's SPEF and the partition's SPEF read four times with
``-path u_partN``, and timed in both modes at every corner, one corner and
mode per session::

   make check-flat-timing

``scripts/check_flat_timing.py`` takes each level's export from
``build/signoff/NAME`` (``layout/final.v`` and ``parasitics/CORNER.spef``)
when a finished sign-off run wrote them, else the flow's ``6_final.v`` and
``6_final.spef``. The flow extracts one corner, so that SPEF serves all three.
The files are copied to ``build/checks/flat/inputs`` first, because the flow
and sign-off rewrite their folders while other runs go on. Each session
(``scripts/flat_timing.tcl``) reads ``constraints/tmb_top_func.sdc`` or
``tmb_top_shift.sdc`` with the tree built and propagated clocks. The SDCs
carry the 5% OCV derate.

The verdict counts paths between registers and memories, partitions
included. Paths from or to the top's ports are printed beside them but not
judged, because their budgets count from the mean clock arrival of the top's
registers. In a flat session that mean also takes in the partitions' later
registers. At the slow corner the reference then lay at 3.611 ns, while the
``u_collector.tm_data`` registers behind ``tm_ready`` are clocked at 2.400 ns,
so every port budget moved by about 1.2 ns. The top's own sign-off judges the
ports.

Result
------

The check fails on hold at every corner. The last run used the top's
``6_final`` of 11:42 (its sign-off run had not finished, so the flow's SPEF
served every corner) and the partition's sign-off export of 12:43. Endpoints
are counted between registers and memories (28,597 for setup and 28,611 for
hold at the fast corner).

====== ================ ========= ======= ========= ========= =============== ===========
Mode   Corner           Setup WNS TNS     Hold WNS  TNS       Setup with ports Hold with ports
====== ================ ========= ======= ========= ========= =============== ===========
func   slow_1p08V_125C  0.496     0.000   -0.613    -171.254  -0.722          -0.613
shift  slow_1p08V_125C  30.862    0.000   -0.613    -171.253  25.944          -0.613
func   typ_1p20V_25C    3.591     0.000   -0.433    -125.812  1.063           -0.433
shift  typ_1p20V_25C    33.957    0.000   -0.433    -125.821  27.729          -0.433
func   fast_1p32V_m40C  5.241     0.000   -0.290    -88.178   2.139           -0.290
shift  fast_1p32V_m40C  35.607    0.000   -0.290    -88.184   28.805          -0.290
====== ================ ========= ======= ========= ========= =============== ===========

Every hold miss runs from a top register into a partition, across a clock
skew that the top's own timing does not see. The top balanced its tree
against the partition views of 10:47, and the partition has been rerouted
since. At the slow corner the partition's sample registers are clocked
1.77 ns after the input stage that feeds them, and the hold buffers in the
partition (``hold7969``, 0.558 ns) do not cover it::

   u_input_stage.smp_data[153]$_DFFE_PP_/CLK     2.118   clock network delay (propagated)
   u_part1/hold7969/X (sg13g2_dlygate4sd3_1)     2.987
   u_part1/u_sample_pipe.data_q[57]$_DFF_P_/CLK  3.890   clock network delay (propagated)
                                                -0.613   slack (VIOLATED)

An earlier run on the partition's export of 10:46, which matched the views
that the top was built with, also failed hold at the fast corner (-0.266 ns,
TNS -100.2 with ports, worst ``u_sequencer.ctl_abort`` to
``u_part3/abort_q``, launched at 1.078 ns and captured at 1.884 ns). That
run judged every path, ports included, and also showed slow-corner setup
misses of -0.317 ns, which were not broken down. A run on the partition's
export of 11:50 gave -0.815 ns there on ``tm_ready`` to
``u_collector.tm_data[21]``, a port path shifted by the reference above, which
led to judging registers and memories alone.

The top's tree must be balanced against the routed partition's own
insertion delay, and its views rewritten from the final partition, before
this check can pass.

Failing input
-------------

The current layout fails, as above (exit 1). A run with a partition SPEF that
did not exist, when a sign-off run emptied its folder midway, ended with
``gave no result`` for those sessions and FAIL, so a session that cannot run
never passes.

Not checked
-----------

The 784 drivers that the SPEFs leave unannotated are all unconnected outputs
(the SRAMs' unused ``A_DOUT``, the tree's dummy loads and the unread
``ahb_htrans[0]``). Slew, capacitance and clock skew are not judged flat.
