Integration notes
=================

The tone-map builder reaches you as one hardened block, ``tmb_top``, on IHP
SG13G2. It runs at 115 MHz and contains its own logic in a south and a north
strip, four placements of the hardened partition ``tmb_part`` in a row between
them, and 20 SRAMs, five in each partition. The equalizer stream enters on the
south edge, and the tone-map stream and the AHB-Lite slave leave on the north
edge. What the block does at its ports and registers is specified in the
interface page (Interface of the tone-map builder), and how it is built in the
plan (Plan of the tone-map builder). Both levels are signed off in release
1.2 (run ``release_1_2``), whose partition layout is that of release 1.1.
The items that are still open are listed at the end of this page.

Figures on this page name the run record in ``runs/`` that measured them.

Placing the block
-----------------

The block is 3,745.92 um wide and 1,871.10 um high. Place it with its south
edge towards the equalizer and its north edge towards the MAC and the AHB
fabric. It routes signals on Metal2 to TopMetal1 and its supply on Metal1,
TopMetal1 and TopMetal2. The abstract blocks every layer that the block uses
over its whole outline, so your signals must route around it.

The partition is 905.28 x 1,462.86 um. Its final layout reads 53.4%
utilization against the 54% that this outline allows (run ``make_signoff_2``),
so the top's strips stay 147.42 um (south) and 223.02 um (north) high.

Every pin is on Metal4, 0.24 x 0.96 um, on the 0.48 um track grid, with a
pitch of at least 2.88 um.

===== ================================================ ==================================================
Edge  Ports                                            Position
===== ================================================ ==================================================
South ``eq_data[96p+95:96p]``                          Below partition p, in lane order
South ``scan_in[4p+3:4p]``                             West of partition p's ``eq_data``
South ``eq_valid``, ``eq_sop``, ``eq_eop``,            Centred below the channel between partitions 1
      ``eq_ready``, ``clk``, ``rst_n``, ``scan_en``,   and 2
      ``test_mode``, ``scan_in[16]``, ``scan_out[16]``
North ``scan_out[4p+3:4p]``                            From 20 um east of partition p's west edge
North ``hclk``, ``hresetn``, ``zc_in``, ``ahb_*``,     Over partition 1, ending 60 um short of its east
      ``scan_in[18:17]``, ``scan_out[18:17]``          edge
North ``tm_*``                                         Over partition 2, from 60 um east of its west edge
===== ================================================ ==================================================

Power
-----

The supply nets are ``VDD`` and ``VSS`` at 1.20 V. The block's supply pins are
its TopMetal2 straps, which run east to west over the whole block, 4.8 um wide
on a pitch of 37.8 um, one ``VDD`` and one ``VSS`` strap per pitch. They end on
a ring of TopMetal1 and TopMetal2 lines, 4.8 um wide with 2 um spaces. Feed
the straps from the west and east edges, as the plan's IR-drop derivation
assumes (Plan of the tone-map builder, Floorplan of the top).

Inside, the TopMetal2 straps meet each partition's TopMetal1 supply straps
(north to south, 4.0 um wide on a pitch of 33.6 um) through vias only. The
SRAMs' ``VDD!`` and ``VDDARRAY!`` are on ``VDD`` and their ``VSS!`` on ``VSS``.

No TopMetal2 line of the block is wider than 4.8 um, so the kit's TM2.bR rule
does not arise inside it. Where one of your TopMetal2 lines is wider than 5 um
and runs beside a line of the block for over 50 um, keep them 5 um apart.

The static drop of 3% per rail is used up inside the block, measured from its
TopMetal2 pins.

============ ====== ================ ==================
Level        Budget Measured         Run
============ ====== ================ ==================
``tmb_part`` 2%     0.076% (0.91 mV) ``make_signoff_1``
``tmb_top``  1%     0.122% (1.47 mV) ``make_signoff_1``
============ ====== ================ ==================

The drop of your grid up to the block's pins is not part of this budget. The
IR-drop check passed again at both levels in ``make_signoff_2``, whose record
gives no figure.

Clocks and resets
-----------------

========== =============== ============ =========== ==================================================
Clock      ``func``        ``shift``    Pin         Domain
========== =============== ============ =========== ==================================================
``clk``    115 MHz         25 MHz       South       Everything except the AHB slave
``hclk``   100 MHz         25 MHz       North       AHB slave, bridge front half, ``ahb_irq``
========== =============== ============ =========== ==================================================

The two clocks are asynchronous to each other. Setup uncertainty is 3% of the
period in ``func`` and 1.2 ns in ``shift``, hold uncertainty 50 ps. Port
budgets count from the mean clock arrival over all registers of the clock,
and sign-off holds the port registers within 0.5 ns of that mean. Your clock
tree must therefore allow for the block's own insertion delay, which its
netlist and parasitics give. In release 1.2 the mean ``clk`` arrival was
3.606 ns at the slow corner, 2.227 ns at typical and 1.463 ns at fast, and the
hand-off SDC of each corner states it (see Hand-off views).

The trees of both levels are built from ``sg13g2_buf_2``, ``sg13g2_buf_4`` and
``sg13g2_buf_8`` with buffers about 200 um apart. ``sg13g2_buf_16`` is used
only ahead of the trees: in the top's trunk to the partition clock pins, at
the root of each strip's tree, and in the delay buffers that balance the trunk
against the strips. After the tree, every ``clk`` port register more than
0.3 ns ahead of the mean gets one buffer or delay cell on its own clock pin
(Top-level flow, Clock tree).

=========== ============================= ================================ ===========================================
Reset       Assertion                     Release                          Minimum length
=========== ============================= ================================ ===========================================
``rst_n``   Asynchronous                  Through the reset synchronizer    16 cycles of ``clk`` and 16 of ``hclk``,
                                          on ``clk``                        whichever is longer
``hresetn`` Asynchronous                  Synchronous to ``hclk``, timed    16 cycles of ``hclk`` and 16 of ``clk``,
                                          as an AHB input                   whichever is longer
=========== ============================= ================================ ===========================================

At the functional clocks both minimums are 160 ns (16 cycles of ``hclk``),
and in shift 640 ns. Each reset must be long enough to clear the bridge
handshake in the other domain. In test mode the reset synchronizer passes
``rst_n`` straight through.

While a domain's reset is asserted, every clock gate of that domain is held
open, so the whole domain is clocked during reset. The partition's root gate is
driven by the wrapper ``tmb_gate_enable`` (see Memory and clock-cell
mapping), the top's block gates take the asserted reset into their enables,
and synthesis adds the asserted reset to the enable of every gate that it
inserts for registers with an asynchronous reset (``flow/synth.tcl``). Silicon
would clear these registers through their reset pins anyway. The gates are
open because the gate-level simulation clears a register only on an edge of
its clock or reset, and a reset held low from power-up has none.

Ports and budgets
-----------------

Each budget is the time that your logic may take outside the block, counted
from the clock pin of the register nearest the mean clock arrival. The
hand-off SDC names that pin for each corner. Every input is assumed to
be driven by ``sg13g2_buf_4`` and every output to see 20 fF. Minimum delays
are 0 ns, so the block needs no hold time from you.

=================================== ======== ===================== =============
Ports                               Clock    ``func``              ``shift``
=================================== ======== ===================== =============
``eq_valid``, ``eq_sop``,           ``clk``  3.5 ns                8.0 ns
``eq_eop``, ``eq_data``,
``eq_ready``
``tm_*``                            ``clk``  4.3 ns                8.0 ns
``ahb_*``                           ``hclk`` 5.0 ns                8.0 ns
``hresetn``                         ``hclk`` 5.0 ns, recovery      8.0 ns
                                             and removal
``scan_in[17:0]``,                  ``clk``  1.74 ns               8.0 ns
``scan_out[17:0]``
``scan_in[18]``, ``scan_out[18]``   ``hclk`` 2.0 ns                8.0 ns
``zc_in``, ``rst_n``                none     8.695 ns maximum      40 ns maximum
                                             delay, no hold        delay
``scan_en``, ``test_mode``          none     held at 0             held at 1
=================================== ======== ===================== =============

Every output is driven from a register. ``zc_in`` enters a two-stage
synchronizer. The slave treats NONSEQ and SEQ alike, so ``ahb_htrans[0]`` is
not read.

Scan and test
-------------

The block has 19 scan chains, and no chain mixes the two clocks. In shift
mode ``scan_en`` and ``test_mode`` are at 1 and both clocks run at 25 MHz, so
one tester clock can drive ``clk`` and ``hclk``. Every clock gate has its test
enable on ``scan_en``, so the gates pass the clock while you shift.

============== ========================== ================= =================================
Chains         Contents                   Flip-flops        Run
============== ========================== ================= =================================
0 to 15        Partition p: 4p to 4p+3    527 or 528 each   ``check_scan_1``
16 and 17      Core domain of the top     1,651 and 1,652   ``top_cts_3``
18             AHB domain (``hclk``)      91                ``top_cts_3``
============== ========================== ================= =================================

The two core chains take the halves of one path that runs along the south
strip and back along the north strip. The lengths of chains 16 and 17 come
from a layout made before the clock-gating revision, which added flip-flops to
the top, so use the lengths that the flow writes into ``scan_chains.txt``
under each level's reports. The partition's chains hold all 2,110 of its
flip-flops.

The scan shift simulation of every chain passed in run ``check_scan_1``, on
netlists made before the revision. On the revised netlists, run
``make_signoff_2`` records it for the partition's four chains only. The
capture cycle was not simulated.

Interrupt and AHB behaviour at reset
------------------------------------

``ahb_irq`` is a high level from a register on ``hclk``. It is high while
``CTRL.irq_enable`` is set and any of STATUS bits 4 to 6 (done, timeout,
malformed) is set, and ``CTRL.start`` or ``CTRL.abort`` clears it. Take it as
a level-sensitive interrupt.

=========================== ========================================= ==============================================
Port                        ``hresetn`` low (AHB domain alone)        ``rst_n`` low (core domain alone)
=========================== ========================================= ==============================================
``ahb_hreadyout``,          High and OKAY, the slave is idle          The two-cycle ERROR response to every access
``ahb_hresp``                                                         that the core has not yet served, the one in
                                                                      flight included, until at most 4 ``hclk``
                                                                      cycles after the core leaves reset. An access
                                                                      already served may end normally
``ahb_irq``                 Low, and follows the core's state again   Low within two ``hclk`` cycles, because the
                            within 4 ``hclk`` cycles of the release   interrupt state resets and passes a two-stage
                                                                      synchronizer
``eq_ready``                Unchanged, the core keeps running         Low
``tm_valid``                Unchanged                                 Low
=========================== ========================================= ==============================================

A transfer cut off by ``hresetn`` gets no response. A register write in
flight then either completes intact or has no effect. An access in the first
cycle after ``hresetn`` ends is served normally. After ``rst_n`` ends, an
access gets either ERROR without effect or a normal response, until the
release has reached the AHB side. The full rules are in the interface page
(Interface of the tone-map builder, Clocks and resets).

Hand-off views
--------------

``make handoff`` (``flow/handoff.mk``, ``scripts/handoff.py``) writes the views
of both levels into ``build/handoff/`` from their routed databases, together
with ``manifest.csv``, which lists every file with its size, SHA-256, source
and the step that made it. It stops if a level's GDS or constraints differ
from the files that its sign-off read, or if the top's GDS was merged with
another partition GDS. Each abstract, netlist and Liberty view is written in
an OpenROAD session of its own (``scripts/handoff_level.tcl`` and
``scripts/handoff_liberty.tcl``), four at a time.

=================== ========================================= ===================================================
View                Levels and corners                        How it is made
=================== ========================================= ===================================================
GDS                 ``tmb_part``, ``tmb_top``                 The routed layouts. The top's GDS holds the four
                                                              partitions and all 20 SRAMs.
LEF                 ``tmb_part``, ``tmb_top``                 Abstracts with pins, every used layer blocked
Liberty             ``tmb_part`` at slow, typical and fast    One corner per session, from the flow's own
                                                              extraction and the partition constraints with
                                                              the test pins free and no port driving cells
Verilog             ``tmb_part``, ``tmb_top``                 Final netlists, one without and one with the
                                                              physical cells (fill, decap, tap, antenna diodes)
SPEF                ``tmb_part``, ``tmb_top`` at slow,        Sign-off's extraction of the same database, or
                    typical and fast                          else the flow's single RC model under all three
                                                              names, as the manifest says
SDC                 ``func`` and ``shift`` of each level at   Plain SDC of the constraints that each level was
                    slow, typical and fast                    signed off with, one file per corner
=================== ========================================= ===================================================

Antennas: the GDS of each level meets the kit's antenna rule with the wires
and gates inside the memories and partitions counted, and a driver or diode
counted only from the metal layer that joins it (``make check-antenna-part``
and ``make check-antenna-top``). The LEF abstracts carry no antenna areas.
Each partition input has a diode beside its pin inside the partition and
another beside it at the top; each memory input that logic drives has one
beside it in the partition, and each tied memory input its own tie cell. The
inputs of ``tmb_top`` have none: in run ``antenna_1``, 448 of its 466 inputs
drive one delay cell (``sg13g2_dlygate4sd3_1``), 15 an input buffer, and 8
carry a diode of the flow's own antenna repair. A chip-level wire to one of
them is checked only on the chip's GDS; put a diode beside each such pin, or
check the chip with the same rule.

There is no Liberty model of ``tmb_top``. Time it from its netlist and SPEF,
with the partition's Liberty in place of each partition. Use the netlist with
physical cells for this, because the extracted nets reach the antenna diodes,
and a net that is only partly annotated loses its wire load. The slow corner
is 1.08 V and 125 C, the typical corner 1.20 V and 25 C, and the fast corner
1.32 V and -40 C. The kit's SRAMs have no -40 C view, so the fast corner pairs
the cells with the memories' -55 C view.

Constraints
~~~~~~~~~~~

The hand-off SDC files are named after the level, mode and corner, for
example ``tmb_top_func_slow.sdc``. Each holds SDC commands alone, with no
variable, procedure, condition or ``source``, so you can read it in any timer.
They are generated by ``scripts/handoff_sdc.tcl`` and ``scripts/handoff.py``,
which read the project constraints in the mode on the signed-off layout with
its extracted parasitics and write out every command as it was applied. The
mode's case analysis is written out, and the written reasons of the project
constraints are kept above the commands that they explain.

Every port budget is written against an explicit register clock pin
(``-clock clk -reference_pin [get_pins {...}]``). It is the pin that sign-off
selects, the register whose clock latency is nearest the mean latency of all
registers of that clock. Sign-off times each corner in a session of its own,
and the nearest register differs between corners, so each corner has its own
file. Use each file at its own corner. ``func`` and ``shift`` use the same
pins. The clocks are propagated, so the files describe the routed layout and
not an ideal clock. Time them with on-chip variation analysis and with the
recovery, removal and gated-clock checks enabled, as sign-off does.

============ ======== ======= ============ ============================================================= ===========
Level        Clock    Corner  Mean latency Reference pin                                                 Pin latency
============ ======== ======= ============ ============================================================= ===========
``tmb_part`` ``clk``  slow    2.0316 ns    ``u_loader.g_lane[5].u_bit_loading.level[0]$_DFF_P_/CLK``     2.0313 ns
``tmb_part`` ``clk``  typical 1.2872 ns    ``u_distance.by_slot[61]$_DFFE_PP_/CLK``                      1.2872 ns
``tmb_part`` ``clk``  fast    0.8633 ns    ``u_emitter.queue[44]$_DFFE_PP_/CLK``                         0.8634 ns
``tmb_top``  ``clk``  slow    3.5935 ns    ``u_collector.g_lane[0].u_lane.count[0]$_DFF_PN0_/CLK``       3.5938 ns
``tmb_top``  ``clk``  typical 2.2212 ns    ``u_collector.g_lane[0].u_lane.tmo_ready$_DFF_PN1_/CLK``      2.2214 ns
``tmb_top``  ``clk``  fast    1.4600 ns    ``u_collector.g_lane[2].u_lane.beat_data[76]$_DFFE_PP_/CLK``  1.4599 ns
``tmb_top``  ``hclk`` slow    0.7970 ns    ``u_ahb_slave.u_irq_sync.stage1$_DFF_PN0_/CLK``               0.7940 ns
``tmb_top``  ``hclk`` typical 0.4952 ns    ``u_ahb_slave.u_irq_sync.stage1$_DFF_PN0_/CLK``               0.4927 ns
``tmb_top``  ``hclk`` fast    0.3283 ns    ``u_ahb_slave.u_irq_sync.stage1$_DFF_PN0_/CLK``               0.3283 ns
============ ======== ======= ============ ============================================================= ===========

The latencies are those of the release 1.1 layouts (run ``release_1_1``). ``make handoff`` measures
them again on the layouts that it is given, writes them into a comment above
the budgets of each file, and stops if a pin differs from the one in
sign-off's own constraints of that level, mode and corner. On the release
1.0.1 layouts, in one session with all three corners, no single register
stayed within 1 ps of the mean at every corner; the best one in ``tmb_top``
was 7.3 ps early on ``clk`` at the fast corner, so a file that served all
corners would have moved the budgets by that much. This was not measured
again on the release 1.1 and 1.2 layouts, whose reference pins differ by corner too.

Checks
~~~~~~

``make check-handoff`` (``scripts/handoff_check.py``) times both levels from
the views and the hand-off SDC alone, without the project constraints or the
sign-off helper, and compares the slacks with sign-off. It first checks that
every SDC file is plain, and this check must fail on copies with a ``source``
line, a procedure and a variable added. It also counts the four partitions and
20 memories in the merged top GDS (``scripts/handoff_gds.py``), and the count
must fail on a copy with one partition removed.

The table gives the slacks of the release 1.2 sign-off (run
``release_1_2``). Timed from the views and the hand-off SDC of those layouts,
every slack was the same to 0.1 ps. The partition's hand-off Liberty is made
from the flow's extraction with sign-off's capacitance for its corner, as the
views that the top was built and signed off with.

============ ======= ============== ============= =============== ==============
Level        Corner  ``func`` setup ``func`` hold ``shift`` setup ``shift`` hold
============ ======= ============== ============= =============== ==============
``tmb_part`` slow    0.3333 ns      0.3871 ns     26.2634 ns      0.3871 ns
``tmb_part`` typical 1.4692 ns      0.2167 ns     28.0425 ns      0.2166 ns
``tmb_part`` fast    2.0975 ns      0.1189 ns     29.0649 ns      0.1189 ns
``tmb_top``  slow    0.4700 ns      0.2679 ns     26.5844 ns      0.2678 ns
``tmb_top``  typical 2.0989 ns      0.1547 ns     28.2414 ns      0.1546 ns
``tmb_top``  fast    2.8395 ns      0.0766 ns     29.1568 ns      0.0766 ns
============ ======= ============== ============= =============== ==============

The sky130 reference is synthesized only. Its hand-off is the synthesized
netlist with its cell count and worst slack (Plan of the tone-map builder,
Sky130 reference).

Memory and clock-cell mapping
-----------------------------

The RTL reaches memories, clock gates, the root-gate enable and synchronizers
only through the wrappers in ``rtl/tech/ihp`` and ``rtl/tech/sky130``. You
choose the kit by the wrapper directory that you compile, and nothing else in
the RTL changes.

=================== ================================ ========================================== ======================================
Wrapper             Used for                         IHP SG13G2                                 sky130 reference
=================== ================================ ========================================== ======================================
``tmb_ram_2p``      Accumulation bank, 4 per         ``RM_IHPSG13_2P_512x32_c2_bm_bist``        ``sky130_sram_2kbyte_1rw1r_32x512_8``
                    partition
``tmb_ram_1p``      Loading memory, 1 per partition  ``RM_IHPSG13_1P_512x32_c2_bm_bist``        ``sky130_sram_2kbyte_1rw1r_32x512_8``
``tmb_clock_gate``  Partition root gate, block       ``sg13g2_slgcp_1``                         ``sky130_fd_sc_hd__sdlclkp_4``
                    gates of the top
``tmb_gate_enable`` Enable of the partition root     ``sg13g2_dfrbp_1``, reset to 0, ``Q_N``    A flip-flop set in reset, mapped to
                    gate                             on the gate                                ``sky130_fd_sc_hd__dfstp_1``
                                                                                                (run ``sky130_synth_2``)
``tmb_sync``        Two-stage synchronizers          Two reset flip-flops from synthesis        Two reset flip-flops from synthesis
=================== ================================ ========================================== ======================================

The core-released synchronizer on ``hclk`` has its reset tied inactive in both
mappings. The top's block gates are one for each partition's slice of the input
stage, one for the output collector and one for the merge decision.

The root-gate enable loads ``ctl_active`` or a ``cfg_wr`` seen at the port.
On IHP its D input is the NOR of the two, and its inverted output drives the
gate, because the kit has no plain flip-flop with an asynchronous set and a
register reset to 1 would leave an inverter between the flip-flop and the
gate. The gate is then open while ``rst_n`` is low, follows ``ctl_active``
from the first cycle after the release, and is still driven straight from a
flip-flop. The configuration shadow registers now sit behind the root gate,
and the ``cfg_addr`` and ``cfg_data`` port registers load only on ``cfg_wr``.

Pin connections
~~~~~~~~~~~~~~~

================================== ================================================================
Macro and pins                     Connection
================================== ================================================================
IHP two-port, port A               Writes only: ``A_MEN`` and ``A_WEN`` on the write enable,
                                   ``A_REN`` at 0, ``A_BM`` on the bit mask, ``A_DOUT`` open
IHP two-port, port B               Reads only: ``B_MEN`` and ``B_REN`` on the read enable,
                                   ``B_WEN`` at 0, ``B_DIN`` and ``B_BM`` at 0
IHP single-port                    ``A_MEN`` on the enable, ``A_WEN`` and ``A_REN`` by direction,
                                   ``A_BM`` all ones
IHP, every port                    ``A_DLY`` and ``B_DLY`` at 1, as the kit requires, and every
                                   ``*_BIST_*`` input at 0
sky130 as a bank                   Port 0 writes (``csb0`` and ``web0`` from the write enable),
                                   port 1 reads (``csb1`` from the read enable)
sky130 as the loading memory       Port 0 alone, ``wmask0`` all ones, ``csb1`` at 1, ``addr1`` at 0
sky130 byte mask                   ``wmask0`` bit i from bit 8i of the wrapper's mask
``tmb_clock_gate``                 ``GATE`` on the enable, ``SCE`` on ``scan_en``
================================== ================================================================

On IHP the tie-offs become tie cells at the floorplan, most of them on the
BIST inputs (2,613 in the partition, run ``part_place_1``). The accumulator
writes both carriers of a word at once, so the banks' bit mask is all ones,
and the sky130 macro's byte mask is all ones with it.

Two rules make both mappings behave alike, and any change to the RTL must
keep them:

* Every read is captured by a register without an enable at the first rising
  edge after the read, and a read starts only when its data has a place
  downstream.
* A bank is never read and written at one address in the same cycle. At two
  carriers per cycle an address comes back only after 256 cycles.

The testbench runs on both mappings and must give identical cycle counts.

Timing that differs between the kits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================= ==================================== ===================================
Item                      IHP SG13G2                           sky130 reference
========================= ==================================== ===================================
SRAM views                Slow, typical and fast               Typical only (``TT_1p8V_25C``),
                                                               derated by 10% each way, so every
                                                               figure on it is an estimate
Read clock to output      6.634 ns from the rising edge at the 0.383 to 0.529 ns from the falling
                          slow corner (bank, 0.19 ns clock     edge in the Liberty table, 0.421 ns
                          slew, 10 fF), 6.97 ns with the 5%    with the derate
                          derate, loading memory 6.461 ns
Read data in simulation   Held until the next read on the port Valid 3 ns after the falling edge,
                                                               X from 1 ns after the next rising
                                                               edge
Read capture at the next  About 1.15 ns left for wire and      +5.195 ns at 80 MHz (estimate, run
rising edge               skew, so the read clock pins are     ``sky130_synth_2``)
                          clocked 0.3 ns ahead of the capture
                          registers
Clock-gate cell           ``sg13g2_slgcp_1``, the kit's only   ``sky130_fd_sc_hd__sdlclkp_4``
                          gate with a test enable. It is
                          dont_use in the platform, so
                          synthesis names it.
``SCE`` of the gates that Tied low by Yosys, then joined to    Tied low and left so, because the
synthesis inserts         ``scan_en`` by the scan step. The CI reference has no scan step (347 of
                          scan check fails on any gate whose   357 gates, run ``sky130_synth_2``)
                          ``SCE`` is elsewhere.
Gates opened in reset by  Yes (``flow/synth.tcl``)             No, the reference is not simulated
synthesis                                                      at gate level
Smallest register group   4 flip-flops                         No minimum set in the reference
gated                     (``CLOCK_GATE_MIN_FLOPS``)           script
========================= ==================================== ===================================

The IHP read path is the tightest path in the partition (Plan of the
tone-map builder, SRAM read margin). On sky130 the memory launches its data
from the falling edge and the read path has about 5 ns to spare, so the
worst path there is the error-power sum.

Open items
----------

Both levels gave SIGNOFF PASS in release 1.2 and again with ``signoff run
--release`` (run ``release_1_2``). In its ``make signoff`` the top's sign-off
failed only because a re-run of the partition's sign-off emptied the folder
that it read, and passed when run again on the same layout (the record says
how). No pending row is open. What stays open:

=================================== ============================================ ======================
Item                                State                                        Run
=================================== ============================================ ======================
sky130 reference                    Synthesized only, so its sign-off is         ``sky130_synth_2``
                                    PARTIAL (function checks pass)
Partition insertion delay           2.03 ns mean, 2.38 ns max at the slow        ``release_1_2``
                                    corner, not the planned 1.5 ns
Mutants 1, 4, 22, 25, 94, 107 (top) Survive sign-off's mutant check, whose       ``mutants_3``
and 8 (partition)                   testbench cannot look inside. None changes
                                    a port. The bench script's bound checks
                                    catch 8, 22 and 25.
=================================== ============================================ ======================

The widest port register was 0.433 ns from the mean at sign-off (limit
0.5 ns), and the ECO stage's hold repair covers the partition outputs: in
release 1.2 (``make hold-gap``, run ``release_1_2``) the near-critical
endpoints lost at most 0.105 ns in the partition and 0.056 ns at the top from
that stage's extraction to sign-off's, against its 0.12 ns margin.

Idle power passed at 6.9% of full load in IDLE and 7.3% in SOUND without
traffic, against 15% (run ``release_1_1``, typical corner, estimate; 12.0%
and 12.4% in release 1.0.1).
That check reads sign-off's netlists and typical extraction, and
``make signoff`` starts it only after both levels' sign-offs. Gate
simulation from random starts, the partition's utilization (52.7%), the
``hclk`` clock-pin slew and the scan port buffers also passed in the release
run. The partition's ``test_mode`` port is not read inside it
and is declared only to match the top, which sign-off allows.
