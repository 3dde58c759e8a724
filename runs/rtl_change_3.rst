RTL change after freeze: interrupt, slot timer and core reset on hclk
=====================================================================

Reason
------

Three faults of the top's own RTL broke rules of the interface page
(Interface of the tone-map builder) and of AHB-Lite. The partition's RTL is
unchanged.

1. A single CTRL write that set irq_enable together with start or abort
   pulsed ``ahb_irq`` for one ``hclk`` cycle when STATUS.done was set. The
   register file loaded irq_enable in the cycle in which it served the write,
   while the command left its register one cycle later and the sequencer
   cleared the status one cycle after that, so ``irq_pending`` was 1 for one
   ``clk`` cycle.
2. The slot timer set lock and restarted its counter on the accepting edge,
   but loaded its slot register from the old count. For one cycle after every
   accepted edge it showed the old half cycle's slot (7 at the end of a half
   cycle and after a loss of lock) with lock already set. Slot 0 therefore
   lasted ``SLOT_B0`` - 1 cycles, never occurred with ``SLOT_B0`` = 1, and a
   symbol starting in the first locked cycle was accumulated in slot 7.
3. The synchronizer that carries the core-released state to ``hclk``
   (``u_ahb_slave.u_alive_sync``) was cleared by the ``rst_n`` port at once,
   so its output fell at any time with respect to ``hclk`` and fed the
   slave's state register, ``bridge_req``, ``ahb_hresp``,
   ``ahb_hreadyout`` and the bridge registers on separate paths. The core's
   read data and error flag (``bridge_rdata``, ``bridge_error``) were cleared
   by the core reset while the AHB side might be taking them. Near an
   ``hclk`` edge these registers could disagree: a stale request that hangs
   the bus, an OKAY for an access that never reached the core, a one-cycle
   ERROR, or partly cleared read data. No zero-delay simulation shows it.

Changes
-------

============================== ===============================================================================
File                           Change
============================== ===============================================================================
``rtl/top/tmb_regfile.sv``     ``irq_pending`` is held at 0 while ``start_cmd`` or ``abort_cmd`` is set. Status
                               bits are set only in DONE, where either command clears them on the next edge.
``rtl/top/tmb_slot_timer.sv``  On the accepting edge the slot register takes the number of boundaries at 0
                               (the restarted count's slot), so slot and lock change on the same edge.
``rtl/top/tmb_ahb_slave.sv``   ``u_alive_sync`` has no reset. Its first stage takes ``core_released``, which
                               the core reset clears, and its output changes only on ``hclk`` edges. An
                               ``hresetn`` alone leaves it showing the running core, so an access in the first
                               cycle after ``hresetn`` is still served. The ``rst_n`` port of the slave is gone.
``rtl/top/tmb_regfile.sv``     ``bridge_rdata`` and ``bridge_error`` have no reset. They change only when the
                               core serves a request, which waits until the acknowledge has dropped on both
                               sides.
============================== ===============================================================================

After the change, ``rst_n`` reaches only the clk reset synchronizer (in
``func``), and no ``hclk`` register takes a value that ``rst_n`` clears
asynchronously except the first stage of ``u_alive_sync``. The sign-off
configuration's [[crossing]] entries say so: the core reset entry names its
two registers under ``to``, and the reasons of the core-released and read-data
entries describe the mended RTL. The plan's crossing table, the plan's reset
paragraph and the func SDC's comment on ``rst_n`` say the same.

Checks
------

Crossings (fault 3). ``signoff run signoff/tmb_top.toml --only crossings`` on
a linked synthesis netlist of each RTL (``make top-synth``, then
``scripts/netlist_odb.tcl``), with the new entries:

======================== ============================================================================
RTL                      ``unlisted/func``
======================== ============================================================================
before (``9edae55``)     fail: 2 crossings with no [[crossing]] entry: rst_n (asynchronous) to
                         u_ahb_slave.u_alive_sync.stage1 (hclk)
after (``70b07a1``)      pass
======================== ============================================================================

The sign-off configuration keeps this as a planted fault
(``tests/faults/core_reset_unsynchronized.patch``, built by ``make
top-fault-netlist``), which sign-off's ``faults`` check plants in a copy of
the project at every full run of the top. The read-data part of fault 3 is not
visible to the crossings check, which takes the read data as qualified by the
acknowledge whatever clears it; it rests on the RTL and its reason.

On a synthesis netlist the ``shift`` mode is searched too and fails
(``unlisted/shift``, ``rst_n`` reaching the core registers through the test
bypass of the reset synchronizer), before and after. On a netlist with the
scan flip-flops swapped in (the top's floorplan database), sign-off reports
that the shift mode only shifts scan chains and does not search it, and all
nine items pass.

Testbench (faults 1 and 2). The checks went into the existing runs
``+test=ahb`` and ``+test=slot_timer`` of ``tb/tmb_tb.sv``, which sign-off's
bench runs, and were written from the interface page before the RTL was read.

* ``+test=ahb`` runs a frame to DONE with irq_enable 0, checks that irq_enable
  alone raises ``ahb_irq``, then writes CTRL = 0x101 and 0x102 from DONE and
  watches ``ahb_irq`` on every ``hclk`` edge until 48 cycles after each
  response. Both writes are repeated from a malformed DONE at four phases of
  ``hclk`` against ``clk``, because the fault's one-cycle ``clk`` pulse can
  fall between two ``hclk`` edges.
* ``+test=slot_timer`` sets ``SLOT_B0`` = 1 and ``SLOT_B1`` to ``B6`` = 600 to
  2,100, fills slots 1 and 7, and probes one symbol a frame at -1 to 8 cycles
  from the edge that takes a crossing: exactly one probe must be accumulated.
  It then fills slot 0 with boundaries of 200 to 1,400, lets lock lapse for
  2,600 cycles before each of 9 probes at 0 to 8 cycles after the regaining
  edge, and requires each to be dropped. STATUS is read back to back across
  each regaining edge and may never show lock with a slot other than 0.

``scripts/run_bench.sh ihp "+test=ahb" "+test=slot_timer"``:

======================== ====================================================================================
RTL                      Result
======================== ====================================================================================
before (``9edae55``)     ``BENCH FAIL ahb_irq high 7 hclk cycles after the write of 0x00000101 to CTRL began
                         (start and irq_enable in DONE)``, and 6 more of the 8 phase repeats;
                         ``BENCH FAIL 0 of the probes -1 to 8 cycles from the edge that takes a crossing
                         accumulated in slot 0, expected exactly one``;
                         ``BENCH FAIL probe 0 cycles after lock was regained: ACCEPTED 1 to 2, DROPPED 0 to 0,
                         expected it dropped with slot 0 full``;
                         ``BENCH FAIL STATUS 0x00070101 read at cycle 122599, just after lock was regained at
                         122590: lock with slot 7``
after (``70b07a1``)      both runs pass; the probe at distance 0 is the one accumulated in slot 0
======================== ====================================================================================

On the mended RTL, ``scripts/run_bench.sh both`` passes all 14 runs on both
memory mappings with matching figures. The single 0x102 write from the first
DONE did not catch the old pulse at its phase, and the 0x101 write in one of
the four phase repeats did not either; the other seven repeats did. Simulated
time grew from 61 to 175 us in ``+test=ahb`` and from 535 us to about 1.09 ms
in ``+test=slot_timer``. Sign-off's twelve runs took 12 s together on IHP and
16.7 s on sky130, against its 40 s.

Not covered
-----------

No simulation shows fault 3, so the mended reset path rests on the crossings
check and the RTL. The existing core-reset runs (``+test=reset``, two seeds,
resets in every state and in transfers) pass on both mappings after the
change. The new slot-timer probes take the crossing three ``clk`` edges after
the edge that toggles ``zc_in``, as the first probe set finds, and the second
set assumes the same delay.
