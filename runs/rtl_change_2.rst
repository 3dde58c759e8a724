RTL change after freeze: clock gating for idle power
====================================================

Reason
------

The first full pass measured idle power at 47.2% of full load in IDLE and
47.3% in SOUND without traffic, against 15% (``check_idle_power_2``, typical
corner, estimate). Its breakdown put most of the idle power in the clock: the
top's 3,302 registers were clocked on every cycle, because the top was
synthesized without clock gating and its pipeline registers had no enable, and
each partition's configuration shadow registers sat on the ungated side. The
RTL therefore changed after freeze, together with the trees in the flow.

Changes
-------

Partition (``rtl/part``, ``rtl/tech``):

* The root gate's enable comes from ``tmb_gate_enable``, a reset-to-0
  ``sg13g2_dfrbp_1`` whose ``Q_N`` drives the gate, loaded with the NOR of
  ``ctl_active`` and ``cfg_wr``. The gate is open in reset and passes the edge
  after a configuration write. On sky130 the wrapper is a flip-flop set in
  reset.
* The shadow registers of ``tmb_part_config`` moved behind the root gate. The
  ``cfg_addr`` and ``cfg_data`` port registers load only on ``cfg_wr``, so
  synthesis gates them. The three command registers stay ungated, since a
  command can come in the first cycle of ``ctl_active``.

Top (``rtl/top``):

* Input stage: one block gate per partition slice over the data, pair, slot
  and init fields of both input registers. The valid bits, ``smp_valid`` and
  ``ctl_active`` stay ungated. The beat counter, symbol tags and counters are
  written with explicit next-state enables, so synthesis gates them.
* Collector and merge decision: a block gate each, open while a register
  behind it can change, frame start and abort included.
* The register file and bridge get gates from synthesis on their write
  enables. The slot timer and sequencer stay ungated.

Both levels (``flow/synth.tcl``): every gate opens while its domain's reset is
asserted. Yosys ORs the reset into each enable of a register group with an
asynchronous reset before ``clockgate``, and the gates placed in the RTL take
the same term.

Two enables were widened after the tree trials of the top, because the gates'
clocks arrive 1.5 to 2.5 ns ahead of the registers behind them:

=========================== ======================================= ===================================
Gate                        First enable                            Now
=========================== ======================================= ===================================
Input stage, per slice      a beat that will be kept, which needs   any beat at the port, or a valid
                            the slot timer in the north strip       first stage
                            (-1.876 ns at the tree)
Collector                   a beat accepted at ``tm_*``, which put  a beat offered on ``tm_*``
                            the ``tm_ready`` port on the enable
                            (-1.396 ns at the tree)
=========================== ======================================= ===================================

Neither affects idle, where no beat arrives and none is offered. Beats of a
dropped symbol, and a beat held back by ``tm_ready``, now clock their gate.

Checks
------

``scripts/run_bench.sh both``: every run passes on both mappings, and the
figures match (``symbol_cycles`` 256, ``tonemap_cycles`` 1092). The top's
tree trial (``make top-cts`` on the new partition's views) read setup +0.046
ns at the slow corner and hold +0.100 ns at the fast corner. The idle-power
result on the final netlists is in the ``make signoff`` record.
