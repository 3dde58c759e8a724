Design review
=============

The plan was reviewed against the requirements before design work began, and
a second review of the plan followed. Each row gives the case that failed, its
severity, the fix now in the plan and the interface page, and the test or run
that shows the fix holds. Testbench runs are named by their plusargs. Where
the interface page settles a case differently from the architecture, the row
gives the interface page's outcome.

Findings of the design review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Software writes ``BIT_CAP`` in IDLE. The ``cfg_wr`` pulse reaches port
       registers behind the closed root gate, and the frame runs on reset
       values.
     - Serious
     - The ``cfg_*`` port registers, the shadow registers and the gate's
       enable register are on the ungated side of the root gate.
     - Every frame of the testbench writes its configuration in IDLE and is
       checked against the model. ``test=limits`` puts a notch in every
       partition through every notch register.
   * - DR-2
     - With the root gates open from CTRL.start, all four partition trees run
       through the whole of SOUND (about 1,150,000 cycles at 50 Hz) with no
       traffic, and idle power cannot stay within 15% of full load. A frame
       whose slots never fill stays in SOUND.
     - Serious
     - The input stage opens the gate on an accepted beat and closes it 16
       cycles after the last one. A second input register lets the gate open
       ahead of the samples (bank write in cycle 7). CTRL.abort works in every
       state, and a frame time-out ends SOUND.
     - Idle-power check (``make check-idle-power``) in IDLE and in SOUND with
       no beats, from ``test=idle``. With this fix alone it failed at 65% of
       full load (``check_idle_power_1``) and 47.2% (``check_idle_power_2``).
       After the clock-gating revision (CG-1 to CG-4) it passed at 12.4% and
       12.8% (``make_signoff_2``). All three figures are estimates at the
       typical corner. Abort and time-out as in SR-1 and SR-3.
   * - DR-3
     - A two-stage synchronizer on ``hresetn`` holds the slave in reset for two
       cycles with ``ahb_hreadyout`` high, so a NONSEQ write in that window
       completes OKAY without effect.
     - Serious
     - ``hresetn`` resets the AHB domain directly and its release is timed for
       recovery and removal from the port. Only the core-in-reset state is
       synchronized into ``hclk``.
     - ``test=reset`` (two seeds): each reset alone and both together, each
       with an access in the first cycle after the release. Sign-off
       ``slack`` (recovery and removal).
   * - DR-4
     - Yosys ties SCE of its inserted clock gates low, so a gate whose enable
       comes from shifting flops stays shut in shift and the chain returns
       stale bits.
     - Serious
     - Synthesis names the gate cell ``sg13g2_slgcp_1``, the scan step joins
       every SCE to ``scan_en`` before stitching, and the CI scan check fails
       on any SCE elsewhere.
     - Scan shift simulation through all 19 chains on the final netlists
       (``make check-scan-part``, ``make check-scan-top``), shown to fail with
       one SCE tied low (``check_scan_1``, before the clock-gating revision). ``scripts/check_floorplan.py`` in CI, which CI also
       runs on a copy with one SCE moved off ``scan_en`` and expects to fail.
   * - DR-5
     - Rotated by 90 degrees, the SRAMs' Metal4 supply bars run parallel to
       Metal5. No Metal5 strap crosses them, no via can be placed, and the
       macros check fails.
     - Serious
     - TopMetal1 straps cross the macro columns with stacked vias to the bars,
       with at least one VDD strap inside the ``VDD!`` band of every macro.
       Metal5 serves the standard cells.
     - ``signoff run`` on ``tmb_part``: ``macros``, ``grid`` and ``ir``.
   * - DR-6
     - The sky130 model drives its read data to X after every clock edge, and
       IHP's holds it. A read data register that loads one cycle late under
       back-pressure works only on IHP.
     - Moderate
     - Every read is captured by a register without an enable at the first
       edge after it, and a read starts only when its data has a place
       downstream.
     - ``test=backpressure`` on both memory mappings, with identical cycle
       counts.
   * - DR-7
     - A symbol cut short and followed one or two beats later by a start of
       symbol reads a word before its write-back lands, or reads and writes
       one address in the same cycle.
     - Moderate
     - Beats before a start of symbol are discarded. A short symbol, a missing
       end or a start inside a symbol makes the symbol malformed, which stops
       accumulation and ends the frame in DONE with STATUS.malformed.
       ``eq_ready`` stays high, which replaces the architecture's padding with
       ``eq_ready`` low.
     - ``test=malformed``: early end, missing end and start inside a symbol,
       each checked against the model.
   * - DR-8
     - The 417 um loading memory did not fit the 410 um channel, stacking it
       above the columns left 2.7 um for margin, keep-out and pins, and the
       54% figure ignored the 17.5 um core margin.
     - Moderate
     - The loading memory is rotated (191.34 um wide) at the north end of the
       channel, and the outlines are derived from the core with its margin
       (905.28 x 1,462.86 um per partition and 3,745.92 x 1,871.10 um for
       the top, from the first synthesis).
     - ``scripts/check_floorplan.py`` in CI (utilization, keep-outs, macro
       orientation) and ``scripts/check_channels.py`` on the top. Sign-off
       ``placement`` and ``macros``.
   * - DR-9
     - At one carrier per cycle a symbol takes 512 cycles, and the locked goal
       of 256 cycles per symbol fails.
     - Moderate
     - ``CARRIERS_PER_CYCLE`` stays at 2. At 1 the interface's rule for
       ``eq_ready`` would also break.
     - Cell count of the first synthesis, recorded in ``runs/``. Sign-off
       ``goals`` (``bench_symbol_cycles`` from ``test=workload``).

Minor points adopted
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - M-1
     - Read in plain address order, the slots of one carrier arrive far apart
       and the distance unit cannot compare them.
     - Minor
     - LOAD alternates the bank addresses of pair k and 256+k, so all 8 slots
       of a carrier pair arrive in two cycles.
     - ``test=merge`` (``DIST`` and ``MAPS`` against the model) and
       ``test=workload``.
   * - M-2
     - The root gate could close while a partition still had a transfer
       pending.
     - Minor
     - EMIT ends only after the last transfer has been accepted. SR-2 moved
       this point to the top port.
     - ``test=backpressure``.
   * - M-3
     - ``tmo_ready`` is registered in the partition, so a partition sends one
       more transfer after the collector drops ready.
     - Minor
     - The collector keeps two skid entries for each partition.
     - ``test=backpressure``, with random stalls on ``tm_ready``.
   * - M-4
     - A glitch on ``zc_in`` restarts the slot timer, and a lost ``zc_in``
       leaves the slots undefined.
     - Minor
     - Edges inside ``ZC_HOLDOFF`` are ignored, lock is lost after
       ``ZC_TIMEOUT``, and symbols starting out of lock are dropped.
     - ``test=slot_timer``.
   * - M-5
     - The SRAM read path was said to leave 1.3 ns, which ignored the derate
       and the setup of the scan flop.
     - Minor
     - The plan gives about 1.15 ns, with the read data register at the
       ``DOUT`` pins and the SRAM clock early.
     - Sign-off ``slack`` on ``tmb_part`` at the slow corner.
   * - M-6
     - At one carrier per cycle, carriers 2k and 2k+1 read the same word in
       consecutive cycles, so the second read sees the first half stale.
     - Minor
     - None in the RTL. The design is built only at two carriers per cycle,
       where every write stores both halves of a word with the bit mask all
       ones. A change to one carrier per cycle must write each half through
       its own mask bits (two bytes on sky130).
     - Not covered, because the design is built only at two carriers per
       cycle.

Cases of the second review
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - CTRL.abort stopped only the top. An emit in progress resumed in the
       next frame, and its loading-memory reads fought with accumulation.
     - Serious
     - A ``ctl_abort`` port clears the load, distance and emit logic of every
       partition, with the root gate held open 8 cycles. The collector is
       emptied except for a beat already offered on ``tm_*``, which stays
       until accepted.
     - ``test=abort``: abort in each state, including EMIT with a beat
       offered and ``tm_ready`` low, then a full frame checked against the
       model.
   * - SR-2
     - DONE and the interrupt came while beats were still in the collector,
       before the MAC had received them.
     - Serious
     - EMIT ends when the beat with ``tm_last`` has been accepted at the top
       port.
     - Every full frame checks that the interrupt comes only after all beats
       of the set were accepted, under random ``tm_ready`` stalls in
       ``test=backpressure``.
   * - SR-3
     - The frame time-out counted ``zc_in`` half cycles, so SOUND never ended
       once ``zc_in`` stopped.
     - Serious
     - ``FRAME_TIMEOUT`` counts ``clk`` cycles in units of 4,096 from the
       entry to SOUND.
     - ``test=slot_timer``, with ``zc_in`` stopped during SOUND.
   * - SR-4
     - A malformed or timed-out frame went on through LOAD and EMIT and
       overwrote the MAC's tone maps with wrong loadings.
     - Serious
     - The pipeline drains and the frame ends in DONE with STATUS.malformed or
       STATUS.timeout and the interrupt. No tone map is sent.
     - ``test=malformed`` and ``test=slot_timer``, which also check that
       ``tm_valid`` stays low.
   * - SR-5
     - A symbol left at the input between frames was accepted into the wrong
       slot of the next frame.
     - Moderate
     - ``eq_ready`` is high outside SOUND (except in reset) and those beats
       are discarded. On entry to SOUND the rest of a symbol in progress is
       discarded until the next ``eq_sop``.
     - ``test=malformed``, with a frame started in the middle of a symbol.
   * - SR-6
     - An AHB reset during a register write cleared the bridge's address and
       data registers while the core was taking them, and a configuration
       register was written with wrong data.
     - Moderate
     - The bridge's address, write data and direction registers have no reset
       and hold until the core has finished. The minimum length of
       ``hresetn`` covers the handshake. Read data crossing back is held the
       same way.
     - ``test=reset``, with ``hresetn`` asserted in each cycle of a write's
       crossing. Sign-off ``crossings`` on the top, with the bridge's
       crossings listed in its configuration (passed in ``make_signoff_2``).

Cases of the clock-gating revision
----------------------------------

The clock structure was changed after the first full pass, which measured
idle power at 47% of full load. The revision was reviewed in the same way
before its RTL was written. It supersedes the placement of the shadow
registers in DR-1: they now sit behind the root gate, which a ``cfg_wr``
opens.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CG-1
     - A gate-level simulation clears an asynchronous-reset register only on
       a clock or reset edge. When the reset synchronizer powers up at 0, the
       synchronized reset has no edge, and a register behind a closed gate
       keeps its random power-up value. ``test=ahb`` then reads random
       thresholds after power-on.
     - Serious
     - Every clock gate at both levels is open while its domain's reset is
       asserted. Synthesis ORs the asserted reset into the enable of every
       register group with an asynchronous reset before it inserts the
       gates. The gates placed in the RTL take the same term, and the
       partition's root gate is driven from the inverted output of a
       reset-to-0 flip-flop.
     - Sign-off ``gatesim`` on the synthesized and final netlists of both
       levels from random starts (passed in ``make_signoff_2``). ``scripts/run_bench.sh random`` runs
       ``test=ahb`` and ``test=workload`` from ten random starts on the RTL.
       The kit's model of ``sg13g2_dfrbp_1`` takes its reset from a net that
       only a ``$recrem`` check drives, which Verilator leaves undriven, so
       the script's copy of the model takes it from the pin.
   * - CG-2
     - Gating the input stage on ``eq_valid`` loses the beat count after a
       one-cycle gap, and a gate over ``smp_valid`` and ``ctl_active`` leaves
       both stuck at 1 after the last beat, so the root gate never closes.
     - Serious
     - The valid bits, ``smp_valid`` and ``ctl_active`` stay ungated. The
       block gates cover only the data, pair, slot and init fields, and the
       counter and framing registers get gates from synthesis on their own
       next-state conditions.
     - ``test=gaps``: the workload with random one-cycle gaps against the
       model, and an assertion that each partition's ``ctl_active`` falls
       within 16 cycles of its last sample.
   * - CG-3
     - ``CTRL.start`` clears the collector's beat count and pointer behind a
       gate that it did not open. After a frame of 4 maps the count stays at
       256 and every second frame hangs in EMIT.
     - Serious
     - A gate's enable is the OR of every condition under which a register
       behind it changes, ``CTRL.start`` and ``CTRL.abort`` included.
     - ``test=restart``: three frames back to back with ``CTRL.start``
       written in DONE, with 4 maps and with 1 map, against the model.
   * - CG-4
     - The kit has no plain flip-flop with an asynchronous set. A reset-to-1
       enable register gets an inverter between the flop and the gate, and
       the partition flow stops on an enable that does not come straight from
       a register.
     - Moderate
     - The wrapper ``tmb_gate_enable`` places a reset-to-0 ``sg13g2_dfrbp_1``
       whose ``Q_N`` drives the gate, with D the NOR of ``ctl_active`` and
       ``cfg_wr``. Its scan twin keeps ``Q_N``, and the flow accepts either
       output. On sky130 it is a flip-flop set in reset.
     - The partition flow in CI through global placement, whose floorplan
       step finds the root gate's driver and places it beside the gate.

Cases of the clock-tree revision
--------------------------------

The trees of release 1.0.1 were measured part by part before this revision
(run ``clock_power_1``). The revision changes the flow's tree scripts and the
plan's clocking section (Clocking and power, Clock trees and Hold margins);
the RTL, the partition's clock pin and the root gate's place at that pin are
unchanged. Each case was checked after clock tree synthesis on release 1.0.1's
placement (runs ``part_cts_3`` and ``top_cts_5``) and then on the routed
layout of run ``tree_revision_1``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Checked by
   * - CT-1
     - The tree builder rooted one tree over the partition's clock pin net
       halfway up the partition, so the root gate beside the pin got its
       clock after 0.7 mm north and back (0.52 ns at the slow corner), and it
       balanced the ungated north sinks with chains of 22, 19 and 24 delay
       buffers that switch in every cycle.
     - Moderate
     - The pin feeds the root gate and its enable register at once; the
       other ungated sinks hang on a line of ``buf_8`` from the pin to the
       north edge (``pre_cts.tcl``).
     - ``part_cts_3`` (x1, x2): mean insertion 2.97 to 2.11 ns after the
       tree; ``tree_revision_1``.
   * - CT-2
     - The root gate, a drive-1 cell, drove the 860 um wire to its tree's
       root alone (0.67 ns at the slow corner).
     - Moderate
     - ``root_gate_drive``, a ``buf_16`` beside the gate, takes the wire.
     - ``part_cts_3`` stage table (0.29 ns for 908 um).
   * - CT-3
     - Delay balancing by chains of ``buf_8`` at both levels: 400 delay
       buffers in the four partitions and 220 at the top, 4.6 of the 6.5 mW of
       clock power in IDLE.
     - Moderate
     - Chains of three or more become delay cells that restore the arrival
       within 0.05 ns (``scripts/delay_chains.tcl``); no dummy loads; the
       top's trunk is balanced by delay cells.
     - ``part_cts_3`` (x5), ``top_cts_5`` (x3); skew and hold at sign-off in
       ``tree_revision_1``.
   * - CT-4
     - Nearly every leaf was a ``buf_8`` whatever its load; leaves were the
       largest class at full load (9.3 of 23.5 mW).
     - Minor
     - Leaves that drive flip-flops only are ``buf_4`` unless a clock pin
       then sees more than 0.16 ns at the slow corner
       (``scripts/leaf_sizing.tcl``).
     - Sign-off's clock-pin slew (150 ps at the typical corner) in
       ``tree_revision_1``.
   * - CT-5
     - The top's hold at sign-off rested on the global-route repair's
       overshoot: its margin (0.1 ns) and the partition-pin uncertainty
       (0.25 ns) lay below the measured loss to extraction (0.178 and
       0.372 ns). A 0.2 ns global-route margin stopped the flow at the
       buffer limit (``top_cts_5``, x2).
     - Moderate
     - The partition-pin uncertainty is 0.4 ns, and the top runs the
       partition's ECO stage: hold repaired on the routed layout's own
       extraction with a 0.12 ns margin, then every signal net routed again.
     - ``make hold-gap`` on ``tree_revision_1`` (``runs/hold_margins_2.rst``).
   * - CT-6
     - The flow timed its own extraction at nominal wire capacitance at every
       corner, while sign-off reads the same extraction with 1.12 times the
       capacitance at the slow corner and 0.88 times at the fast one. The
       ECO stage read the top's worst setup at +0.21 ns; sign-off failed a
       clock-gate enable by 0.077 ns. The partition's ECO stage left a bank
       input at 0.53 ns that sign-off read at 0.609 ns, and hold looked better
       than sign-off's at the fast corner.
     - Major
     - Every reader of the flow's extraction (ECO stage, partition views,
       stage and clock reports) takes it with sign-off's capacitance for its
       corner (``flow/corner_rc.tcl``); the ECO stage repairs setup below
       its margin (0.3 ns at both levels) before hold, and by sizing after
       it.
     - The enable path on ``tree_revision_1``'s routed top: +0.240 ns on the
       flow's SPEF, -0.077 ns on sign-off's, whose body is the same. The
       rerun ECO stage (trial ``eco1``) then read -0.03 ns and repaired to
       +0.10 ns; sign-off of ``release_1_1``.
   * - CT-7
     - Leaves are sized on placement parasitics (``TOP_LEAF_SLEW``, CT-4).
       After routing, a ``buf_4`` leaf of the north strip gave the slot
       timer's four registers 169 ps of clock slew at the typical corner,
       against sign-off's 150 ps (first pass of ``release_1_1``).
     - Moderate
     - The top's ECO stage swaps every buffer that drives a flip-flop clock
       pin above 0.19 ns at the slow corner on its extraction for the next
       drive up (``flow/tmb_top/eco_clock_leaves.tcl``); the slow corner reads
       about 1.6 times the typical slew there.
     - Sign-off's ``clocks`` check in the second pass of ``release_1_1``
       (129 ps worst).

Mutant survivors
----------------

Sign-off draws mutants from the RTL and runs the testbench against each. The
release 1.0 draw left the survivors below at the IHP levels, and the
testbench of release 1.0.1 leaves the same ones (run ``mutants_3``). None of
them changes a port of the top in any run that the interface allows. Where a
survivor still changes pins inside the design, a check bound to those pins
in ``scripts/run_bench.sh`` catches it.

.. list-table::
   :header-rows: 1
   :widths: 8 36 30 26

   * - Mutant
     - Change
     - Status
     - Caught by
   * - 1 (top)
     - ``load_seen`` bit 3 set after a failed frame
     - Equivalent. Sign-off proved the same change equivalent on the sky130
       mapping.
     - Nothing needed
   * - 4 (top)
     - ``load_done`` of one partition's distance stage never reset
     - Equivalent. Proved on the sky130 mapping.
     - Nothing needed
   * - 22 (top)
     - The loading memory reads beside every write
     - Power only. No output uses the read data.
     - Bench script, memory pin check
   * - 25 (top)
     - The collector's ``pointer`` never reset
     - Equivalent at the ports, since every frame start clears it (reasoned,
       not proved)
     - Bench script, reset value check
   * - 94 (top)
     - ``opening`` ignores an active symbol
     - Equivalent at the ports, since the beat is malformed either way
       (reasoned, not proved)
     - Nothing at the ports
   * - 107 (top)
     - ``dst_valid`` ignores the abort
     - Equivalent at the ports, since the abort arrives after LOAD has ended
       (reasoned, not proved)
     - Nothing at the ports
   * - 8 (partition)
     - The root gate never closes
     - Power only
     - Bench script, root-gate check
