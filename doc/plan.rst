Plan of the tone-map builder
============================

The tone-map builder measures the error power of 2,048 carriers in each of the
8 time slots of a mains half cycle, turns the sums into bit loadings and merges
adjacent slots into at most 4 tone maps for the MAC. It is closed at 115 MHz on
IHP SG13G2, and the same RTL is synthesized on sky130 as a reference. The
behaviour at the ports and registers is given in the interface page (Interface
of the tone-map builder), and this page shows how the design meets it, with
the arithmetic behind every main size.

Design
------

The design has two levels. The top level ``tmb_top`` contains its own logic in
two strips and four placements of the partition ``tmb_part``, which is
hardened once. Partition p handles carriers 512p to 512p+511.

.. list-table::
   :header-rows: 1
   :widths: 12 10 58 20

   * - Level
     - Placed
     - Units
     - Planned size
   * - ``tmb_top``
     - once
     - Input stage (south strip). AHB-Lite slave and clock-domain bridge,
       register file, slot timer, sequencer, merge decision and output
       collector (north strip).
     - 9,000 cells
   * - ``tmb_part``
     - 4 times
     - Error-power unit, slot accumulator, four accumulation banks, bit-loading
       pipe, loading memory, distance unit and tone-map emitter.
     - 16,000 cells and 5 SRAMs

The input stage registers each 384-bit equalizer beat and hands lanes 2p and
2p+1 (96 bits) to partition p, tagged with the carrier pair, the slot and the
first-symbol flag. Each partition accumulates its error-power sums in its
banks, converts them to loadings in LOAD, and returns 7 distance partials that
the merge decision adds up. In EMIT each partition sends 8-carrier transfers,
and the collector joins four of them into a 32-carrier beat on ``tm_*``.

Clocks, resets and modes
------------------------

The two clocks are asynchronous to each other.

========== ==================== ============= ================== ================ ==========================================
Clock      Functional period    Shift period  Setup uncertainty  Hold uncertainty Domain
========== ==================== ============= ================== ================ ==========================================
``clk``    8.695 ns (115 MHz)   40 ns         0.261 ns (3%)      0.05 ns          Everything except the AHB slave
``hclk``   10.0 ns (100 MHz)    40 ns         0.300 ns (3%)      0.05 ns          AHB slave, bridge front half, ``ahb_irq``
========== ==================== ============= ================== ================ ==========================================

In shift mode the setup uncertainty is 1.2 ns. Setup is signed off at the slow
corner (1.08 V, 125 C) and hold at the slow and fast (1.32 V, -40 C) corners,
with a 5% derate early and late on cells and nets.

``rst_n`` is asserted asynchronously and released through the reset
synchronizer ``tmb_reset_sync`` at the top, which passes ``rst_n`` straight
through in test mode. The partitions take the synchronized reset on
their ``rst_n`` pin, where it is timed for recovery and removal. ``hresetn``
resets the AHB domain directly. The AHB system releases it synchronously to
``hclk``, so its release is timed from the port like any ``hclk`` input. It
has no synchronizer because two extra stages would keep the slave in reset
while the master can already start its first transfer. Only the core-in-reset
state is synchronized into ``hclk``, by a synchronizer without a reset, so
``rst_n`` reaches no ``hclk`` register and the AHB side sees a core reset only
on ``hclk`` edges. The core's read data and error flag for the bridge have no
reset either, because the AHB side may be taking them when ``rst_n`` falls. The
minimum reset lengths and what a reset of one domain alone does are given in the
interface page (Clocks and resets).

The design has two modes, ``func`` and ``shift``. In ``shift`` the case
analysis holds ``scan_en`` and ``test_mode`` at 1 and both clocks run at 40 ns.
There are 19 scan chains: 4 in each partition, 2 in the core domain of the top
and 1 in the AHB domain. No chain crosses between clocks, so shift mode needs
no relation between ``clk`` and ``hclk``.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the port registers, and every
port is driven by ``sg13g2_buf_4`` and loaded with 20 fF.

=============== ======== ================================ =========================================
Ports           Clock    ``func`` budget, in and out      Notes
=============== ======== ================================ =========================================
``eq_*``        ``clk``  3.5 ns                           Registered at once under each partition
``tm_*``        ``clk``  4.3 ns                           Driven from the collector's skid buffer
``ahb_*``       ``hclk`` 5.0 ns                           Every output from a register
``hresetn``     ``hclk`` recovery and removal             Synchronous release
``zc_in``       none     8.695 ns maximum delay           Enters a ``tmb_sync`` synchronizer
``rst_n``       none     8.695 ns maximum delay           Enters the reset synchronizer
=============== ======== ================================ =========================================

In ``shift`` every timed port has 8.0 ns, a fifth of the shift period.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Every crossing is bounded by a maximum delay of one core clock period
(8.695 ns in ``func``, 40 ns in ``shift``), without a hold check.

================================== ================ =========================================================
Crossing                           Direction        Scheme
================================== ================ =========================================================
``zc_in``                          outside to clk   Two-stage synchronizer
``rst_n`` release                  outside to clk   Reset synchronizer
Bridge request                     hclk to clk      Synchronizer
Bridge address, data, direction    hclk to clk      Held until the core has finished, qualified by the request
Bridge acknowledge                 clk to hclk      Synchronizer
Read data                          clk to hclk      Held with no reset until the core serves the next request, qualified by the acknowledge
Core-in-reset state                clk to hclk      Synchronizer without a reset, the AHB side's only view of the core reset
Interrupt state                    clk to hclk      Synchronizer into the ``ahb_irq`` register
================================== ================ =========================================================

Data flow and latency
---------------------

Accumulate loop
~~~~~~~~~~~~~~~

A sample must reach its bank write within 8 cycles of the block input register
(Requirements, Function). The loop reads the sum in the cycle in which the
error power is formed and writes it back one cycle after the read data is
registered.

===== ============================================ ===================
Cycle Register or operation                        Unit
===== ============================================ ===================
0     Block input register                         Input stage
1     Second input register                        Input stage
2     Partition input register (``smp_*``)         Partition ports
3     Differences dI and dQ                        Error-power unit
4     Squares                                      Error-power unit
5     Error power, shifted and saturated, with     Error-power unit
      the read address at the bank
6     Read data register, without an enable        Slot accumulator
7     Add, saturate and bank write                 Slot accumulator
===== ============================================ ===================

The bank write falls in cycle 7, one cycle inside the limit. The second input
register exists so that ``ctl_active`` can open the partition's root clock gate
one cycle before the first sample reaches the partition. At two carriers per
cycle a bank address comes back only after 256 cycles, so the loop needs no
bypass.

Every memory read is captured by a register without an enable at the first
clock edge after the read, and a read starts only when its data has a place
downstream. Stalls hold data in later registers. This rule makes the IHP and
sky130 memories behave alike (Integration notes, Memory and clock-cell
mapping).

Frame and tone-map latency
~~~~~~~~~~~~~~~~~~~~~~~~~~

After the last sounding beat is accepted, the frame passes these phases.

======================================== ================ ===========================================
Phase                                    Cycles at P = 2  How the count arises
======================================== ================ ===========================================
Drain of the accumulate pipeline         9                Bank write in cycle 7, then the sequencer
LOAD                                     512              256 carrier pairs, two cycles each
Distance partials                        7                One per cycle, then ``sts_load_done``
MERGE                                    16               Merge decision, as planned
EMIT                                     512              64 blocks x 8 slots, one read per cycle
Collector and port registers             about 4
**Total**                                **about 1,060**  Limit 2,500
======================================== ================ ===========================================

The plan therefore expects the last tone-map beat about 1,100 cycles after
the last sounding beat, which leaves more than half of the 2,500-cycle limit
for back-pressure from the MAC. LOAD reads all four banks of a partition in
parallel and alternates the addresses of pair k and 256+k, so the 8 slots of a
carrier pair arrive in two cycles and the distance unit sees them together.
EMIT always needs 512 reads, whatever the number of maps, because every block
is read once for each slot. At most 4 maps of 64 beats leave the collector, at
one beat per cycle, while the four partitions supply half a beat per cycle in
total, so the port never limits EMIT.

Throughput and sizing
---------------------

The sizing parameter is ``CARRIERS_PER_CYCLE`` (P) in ``tmb_pkg``. The
partition is instantiated without a parameter override. P sets the width of
the sample port (48P bits) and the number of error-power lanes. The bank word
holds two carriers, and the bank write and the bit-loading pipe (8 lanes) are
written for P = 2: every write stores both carriers of a word with the bit
mask all ones.

At P = 2, lane l of beat k carries carrier ``512*(l/2) + 2*k + (l mod 2)``, so
every partition takes 2 carriers per cycle and a symbol of 512 carriers per
partition takes 256 cycles. This meets the goal of 256 cycles per symbol.

P = 1 is accepted by the requirements, but it would halve the throughput to
512 cycles per symbol and fail the goal. It would also hold ``eq_ready`` low
every other cycle, which the interface page does not allow (``eq_ready`` is low
only while the core domain is in reset). P therefore stays at 2. At P = 1
carriers 2k and 2k+1 would read the same word in consecutive cycles, so each
write would have to change only its own half through the bit mask. The RTL
does not contain that case and was never built with P = 1.

The workload run of the testbench measures both goals and prints them as
``FIGURE symbol_cycles N`` and ``FIGURE tonemap_cycles N``.

============================= ===================================================================== ======
Figure                        Definition                                                            Limit
============================= ===================================================================== ======
``bench_symbol_cycles``       Core cycles per sounding symbol, with the source never idle           256
``bench_tonemap_cycles``      Core cycles from the last sounding beat accepted to the last          2,500
                              tone-map beat accepted, with ``tm_ready`` held high
============================= ===================================================================== ======

Both memory mappings must give the same counts.

Memories and clock gates
------------------------

The RTL reaches memories, clock gates, the root-gate enable and
synchronizers only through the wrappers in ``rtl/tech/ihp`` and
``rtl/tech/sky130``. Each partition holds 5 SRAMs, so the design holds 20.

=============== ====== ======================================= ===================== ============
Memory          Count  IHP macro                               Size (um)             Area (um2)
=============== ====== ======================================= ===================== ============
Bank            4      ``RM_IHPSG13_2P_512x32_c2_bm_bist``     685.49 x 219.77       150,650
Loading memory  1      ``RM_IHPSG13_1P_512x32_c2_bm_bist``     416.64 x 191.34       79,720
**Partition**   5                                                                    **682,320**
=============== ====== ======================================= ===================== ============

On sky130 every memory is ``sky130_sram_2kbyte_1rw1r_32x512_8``. Clock gates
are ``sg13g2_slgcp_1`` on IHP and ``sky130_fd_sc_hd__sdlclkp_4`` on sky130. The
wrapper's gates have their scan enable on ``scan_en`` in both kits. The gates
that synthesis inserts join ``scan_en`` on IHP through the scan step, and keep
it tied low in the sky130 reference, which has no scan step. The pin tie-offs
are listed in the integration notes (Memory and clock-cell mapping).

SRAM read margin
~~~~~~~~~~~~~~~~

The bank read into its data register is the tightest path in the partition.
The clock-to-output figure comes from the kit's slow Liberty of the two-port
macro (``B_CLK`` to ``B_DOUT``, rising output, 0.19 ns clock slew, 10 fF load).

==================================================== ===========
Item                                                 ns
==================================================== ===========
Period                                               8.695
Setup uncertainty                                    -0.261
Clock to output, slow corner                         -6.634
Late derate, 5% of 6.634                             -0.332
Setup of the scan flop (``sg13g2_sdfrbpq_1``)        about -0.30
**Left for wire and clock skew**                     **about 1.15**
==================================================== ===========

The setup of the scan flop is 0.29 to 0.35 ns over the likely data slews, so
the margin lies between 1.12 and 1.17 ns. To keep it, each read data register
is placed next to the macro's ``DOUT`` pins, and the clock tree reaches the
SRAM clock pins earlier than the capture registers. The loading memory is
0.17 ns faster (6.461 ns before derate). Address, data and enable inputs of
both macros have several nanoseconds of slack.

Clocking and power
------------------

Root clock gates
~~~~~~~~~~~~~~~~

The clock of each partition enters on its south edge and passes the root
clock gate at once. Everything in the partition is behind the root gate, the
SRAMs and the configuration shadow registers included, except for the gate's
enable register, the ``cfg_wr`` register, the ``cfg_addr`` and ``cfg_data``
port registers, which load only on ``cfg_wr`` through a gate of their own, and
the three command registers (``ctl_load``, ``ctl_emit``, ``ctl_abort``). The
command registers stay ungated because a command can arrive in the first cycle
of ``ctl_active``, before the gate has opened.

The enable register is loaded with the NOR of ``ctl_active`` and ``cfg_wr``
and drives the gate from its inverted output (``tmb_gate_enable``, a
reset-to-0 ``sg13g2_dfrbp_1``). The gate therefore passes the edge after a
configuration write, on which a shadow group captures the held port
registers, and it is open while ``rst_n`` is low.

The input stage drives ``ctl_active`` as the OR of its own traffic and the
sequencer's phase.

============ ============================================================================
State        Root gate
============ ============================================================================
IDLE, DONE   Closed
SOUND        Opened by an accepted beat, held open 16 cycles after the last beat
LOAD, MERGE  Open
EMIT         Open until the last tone-map beat is accepted
Abort        Held open 8 cycles, so the partition can clear its load, distance and emit logic
============ ============================================================================

Synthesis inserts a clock gate for every register group of at least four
flip-flops with a common enable, at both levels. These gates are named as
``sg13g2_slgcp_1`` and come out of Yosys with SCE tied low, so the scan step
connects every SCE to ``scan_en`` before it stitches the chains. The CI scan
check fails on any clock gate whose SCE is not on ``scan_en``. Before it
inserts the gates, synthesis ORs the asserted reset into the enable of every
register group with an asynchronous reset, so every gate is open while its
domain is in reset (design review CG-1). This changes nothing in silicon,
where the reset holds the registers, but a gate-level simulation clears a
register only on an edge, and a reset synchronizer that powers up at 0 gives
none.

The top places block gates through the clock-gate wrapper where a register
group has no enable of its own:

================== =================================================================
Gate               Open while
================== =================================================================
Input stage, one   A beat is taken for that partition's slice, or its first stage
per partition      holds a valid beat (data, pair, slot and init fields only)
Collector          A partition offers a transfer, a beat is assembled, a beat is
                   accepted at ``tm_*``, or a frame start or abort clears it
Merge decision     A partial is captured in LOAD, the sum and selection run in
                   MERGE, or a frame start clears it
================== =================================================================

The valid bits of the input stage, ``smp_valid``, ``ctl_active``, the slot
timer and the sequencer stay ungated. The register file and the bridge's held
registers get gates from synthesis on their write enables. Each placed gate's
enable also includes the asserted reset.

Clock trees
~~~~~~~~~~~

The trees at both levels are built from ``sg13g2_buf_2``, ``_4`` and ``_8``,
with buffers about 200 um apart, and ``sg13g2_buf_16`` only where one cell
drives a long trunk. Release 1.0.1's trees were measured part by part
(``runs/clock_power_1.rst``): the clock took 6.53 of the 7.18 mW of
standard-cell power in IDLE and 23.5 of 59.7 mW at full load, and the
partition's tree reached its flip-flops 2.6 ns (mean) to 3.0 ns after its clock
pin at the slow corner. Most of the idle share was chains of delay buffers
behind no gate, which balanced the ungated side against the gated one. The
trees are therefore built as follows (``runs/part_cts_3.rst``,
``runs/top_cts_5.rst``):

* The partition's clock pin feeds the root gate at once, beside the pin, and
  the gate's enable register. The other ungated sinks (the command,
  ``cfg_wr`` and configuration registers and their gates, all at the north
  edge) hang on a line of ``buf_8`` at most 250 um apart that starts at the
  pin. The tree builder had rooted one tree over both ends halfway up the
  partition, so the root gate's clock ran 0.7 mm north and back.
* A ``buf_16`` beside the root gate drives the gated tree, whose root lies
  about 900 um north; the gate alone took 0.67 ns for that wire.
* Every other clock gate is placed at the middle of its registers before the
  tree is built, at both levels.
* Where the tree builder balances a branch with a chain of three or more
  delay buffers, the chain but its last buffer becomes the fewest delay cells
  (``sg13g2_dlygate4sd3_1``, ``_sd1_1``, then ``buf_2``) that restore the
  branch's arrival within 0.05 ns at the slow corner. No dummy loads are used.
* A leaf that drives flip-flops only is an ``sg13g2_buf_4`` unless one of its
  clock pins would then see more than 0.16 ns at the slow corner (sign-off
  allows 150 ps at the typical corner). Since that estimate rests on placement
  parasitics, the top's ECO stage gives the next drive up to any leaf whose
  flip-flops see more than 0.19 ns at the slow corner on the routed layout's
  extraction, and removes chains of three or more setup-repair buffers.
* The top's trunk to the partition clock pins is balanced against the top's
  own port registers by delay cells ahead of the trunk root, not by more
  ``buf_16``.

The root gate stays at the pin, so that in IDLE the whole gated tree, its
trunk included, is stopped. The plan's 1.5 ns of insertion delay at the slow
corner is not reached: after the tree the partition's mean is 2.1 ns at the
slow corner with placement parasitics (1.43 ns typical), and 1.97 ns (mean)
to 2.35 ns (latest) on the routed layout of run ``tree_revision_1``. The rest
is the tree builder's structure, a tree rooted at the middle of the partition
with five levels of about 190 um to the far registers, and a synthesis gate
with two levels of its own in front of most registers; a spine up the logic
column would be needed for 1.5 ns.

The tree of the top balances its own port registers against the insertion
delay inside each partition, as given by the partition's timing views. Its
own register tree is the longer one (about 4.1 ns at the slow corner after
the tree), so the partitions' trunk is delayed to match. Sign-off holds
every port register within 0.5 ns of the port registers' mean arrival. The
top's flow therefore gives each ``clk`` port register more than 0.3 ns ahead
of that mean one buffer or delay cell on its own clock pin, because a single
register behind two gates was 0.557 ns early in ``make_signoff_2`` (Top-level
flow, Clock tree).

Hold margins
~~~~~~~~~~~~

Hold is repaired at the partition clock pins of the top with 0.4 ns of added
uncertainty on placement parasitics, above the 0.372 ns that extraction took
away there in ``runs/hold_margins_1.rst``. Both levels repair hold once more
on the routed layout's own extraction and route again (the ECO stage), with a
margin of 0.12 ns for the gap from that extraction to sign-off's, so that
sign-off no longer rests on the global-route repair's overshoot. The ECO stage,
the partition's views and the flow's reports read the extraction with the
sign-off corners' wire capacitance (1.12 times nominal at the slow corner,
0.88 times at the fast one); read at nominal capacitance, the flow had seen
setup too well at the slow corner and hold too well at the fast one. The ECO
stage also repairs setup below 0.3 ns at both levels, before its hold repair
and again after it by sizing alone, since the reroute after its edits cost up
to 0.16 ns at the top and at least 0.15 ns in the partition.

Idle power
~~~~~~~~~~

The standard-cell power with clocks running and no sounding traffic must not
exceed 15% of the standard-cell power at full load (the workload run). Idle is
measured twice, in IDLE and in SOUND with no beats, because a sounding frame
spends most of a half cycle (about 1,150,000 cycles at 50 Hz) waiting between
symbols. Only these parts are clocked in idle:

* the slot timer and the sequencer,
* the AHB slave, the bridge and the valid and enable registers of the input
  stage,
* the ungated side of each partition (the enable, ``cfg_wr`` and command
  registers),
* the clock trunk to the four root gates and the strips' trees down to their
  block gates.

The idle-power script computes both ratios on sign-off's netlists and
typical extraction of both levels, so ``make signoff`` starts it only after
both sign-offs have finished. Run ``make_signoff_2`` measured 12.4% in IDLE
and 12.8% in SOUND without traffic (typical corner, estimate).

IR drop
~~~~~~~

The static drop of 3% per rail is split between the levels, because the drops
add along the path from the top's pins to a partition's cells. Sign-off
measures it at the typical supply of 1.20 V.

============ ====== ========
Level        Share  Drop
============ ====== ========
``tmb_part`` 2%     24 mV
``tmb_top``  1%     12 mV
Total        3%     36 mV
============ ====== ========

Floorplan of the partition
--------------------------

Outline
~~~~~~~

Utilization is the standard-cell area (fill excluded) over the core area
outside the macro footprints. It must be 54% at the final layout. The plan
takes about 350,000 um2 of final cell area, which implies an average of 21.9 um2
per cell at 16,000 cells.

=============================================== ================================
Step                                            Result
=============================================== ================================
Core area outside macros, 350,000 / 0.54        648,148 um2
Macro area, 4 x 150,650 + 79,720                682,320 um2
Core area                                       1,330,468 um2
Core height, two rotated banks (1,370.98 um)    1,530 um
plus about 160 um for cells and keep-outs
Core width, 1,330,468 / 1,530                   869.6 um, rounded to 870 um
Outline with the 17.5 um core margin            **905 x 1,565 um**
Utilization at 350,000 um2 in this outline      53.9%
=============================================== ================================

The outline is derived again from the first synthesis. Every 10,000 um2 of
cell area moves the core width by about 12 um.

The first synthesis gave 200,758 um2 of cells without buffers. With 30,627 um2
for the scan flip-flops, 18,964 um2 for tie cells and 20% for the clock tree
and repair, the final cell area is about 300,000 um2, well under the 350,000
um2 taken above. The width was kept and the height reduced, so the partition
is **905.28 x 1,462.86 um**, with core margins of 17.76 um and 18.90 um (the
17.5 um margin rounded up to the site and row grid).

The first full pass grew 26% from synthesis instead of 20% and read 56.6% (run
``make_signoff_1``). The outline was therefore derived again from a final
layout's measured cell area, tree, hold buffers, diodes and tie cells
included. After the clock-gating revision the trees hold only small buffers,
and a trial layout, which has no run record, measured 294,918 um2. At exactly
54% that needs a core of 869.76 x 1,413.72 um (a partition 1,451.52 um tall).
The outline keeps 1,462.86 um, three rows more, which leaves about 2% of cell
area for growth and read 52.9% in the trial. Run ``make_signoff_2`` measured
297,369 um2 and 53.4% at its final layout. The die area, 1,324,298 um2, lies
inside the goal of 1,365,000 um2, and the top keeps its outline. The partition
flow page (Partition flow, Floorplan) gives the table, and ``make part-outline
PART_FINAL_AREA=...`` prints it again.

Macro placement
~~~~~~~~~~~~~~~

The four banks stand in two columns on the south core boundary, against the
west and east core boundaries, rotated so that their pins face a central
channel for the logic. In the final core of 869.76 um the channel is
869.76 - 2 x 219.77 = 430.22 um wide.

================ ======================= ============= =================================================
Macro            Place                   Orientation   Pins face
================ ======================= ============= =================================================
Banks 0 and 1    West column             R90           East, into the channel
Banks 2 and 3    East column             R270          West, into the channel
Loading memory   North end of channel,   R90           East, towards the emitter
                 centred, its top level
                 with the columns
================ ======================= ============= =================================================

Every macro has a keep-out of 10 um on each side, clipped at the core
boundary. The two banks of a column stand two rows (7.56 um) apart, inside
each other's keep-out, so a column is 2 x 685.49 + 7.56 = 1,378.54 um tall.
In the final core of 1,425.06 um that leaves 46.5 um of full-width core above
the columns for the cells under the north pins. Placement runs at a target
density of 62%. The stock platform's 40 um halo is not used because it would
take about a third of the free core area. On each side of the loading memory
the channel keeps (430.22 - 191.34) / 2 - 10 = 109.4 um for cells.

Data flows from south to north. The samples enter at the south edge, the
error-power units and accumulators sit along the pin edges of the banks, the
bit-loading pipe and distance unit in the middle of the channel, and the
emitter beside the loading memory under the north pins.

======= ==============================================================================
Edge    Partition pins
======= ==============================================================================
South   ``clk``, ``rst_n``, ``part_id``, ``smp_*``, ``ctl_active``, ``scan_en``,
        ``test_mode``, ``scan_in``
North   ``cfg_*``, ``ctl_load``, ``ctl_emit``, ``ctl_abort``, ``ctl_map_last``,
        ``sts_*``, ``dst_*``, ``tmo_*``, ``scan_out``
======= ==============================================================================

The pins of both edges are spread over the channel. Narrow buses to the north
keep the busiest cut of the top's north strip near 200 wires.

Power grid
~~~~~~~~~~

The partition's grid has Metal1 rails, Metal5 straps over the standard cells
and TopMetal1 straps running north to south over the whole partition. The
TopMetal1 straps are the partition's supply pins. Signals route on Metal2 to
Metal5. TopMetal1 is allowed but carries the supply.

Rotated by 90 degrees, the Metal4 supply bars of the SRAMs run east to west,
the same direction as Metal5, so Metal5 cannot reach them. The TopMetal1
straps cross the macro columns and connect to the bars through stacked vias.
The ``VSS!`` and ``VDDARRAY!`` bars span the whole width of each macro, so any
strap over it reaches them. The ``VDD!`` bars of the periphery extend only
47.05 um from the pin edge of a bank and 38.83 um from that of the loading
memory. Over each macro, at least one VDD strap must lie inside that band.

The grid generator cannot join Metal5 straps to the Metal1 rails directly,
because both run east to west. Narrow Metal4 straps (1 um) therefore run under
each TopMetal1 strap wherever there are standard cells, and carry the rails up
to Metal5 and TopMetal1.

Floorplan of the top
--------------------

The four partitions stand in a row in a 2:1 outline.

============================================================== ==================
Step                                                           Result
============================================================== ==================
Width, 2 x 17.5 + 4 x 905 + 3 channels x 30                    3,745 um
Width chosen                                                   **3,750 um**
Height, 3,750 / 2                                              **1,875 um**
Height left for the strips, 1,875 - 2 x 17.5 - 1,565           275 um
South strip, 40% of the strips                                 about 110 um
North strip, the rest                                          about 165 um
============================================================== ==================

Partition 0 stands at the west end. The outer partitions stand about 20 um
from the die edges and the channels are just under 30 um wide (62 sites). A partition can grow to at most
(3,750 - 35 - 90) / 4 = 906.25 um before the top outline has to grow with it. The top's own logic, about 9,000
cells or 197,000 um2 at the partition's average cell area, fills only about a
fifth of the strips. The outline is set by the row of partitions and the 2:1
ratio, not by the top's logic.

With the partition at 905.28 x 1,462.86 um, the top was derived again from the
partition's LEF: 2 x 17.76 + 4 x 905.28 + 3 x 29.76 = **3,745.92 um** wide (the
channel is the largest multiple of the 0.48 um site under 30 um), and half of
that, snapped to the 3.78 um rows, **1,871.10 um** high. The 370.44 um left for
the strips is split in whole rows into 147.42 um in the south and 223.02 um in
the north.

The south strip holds the input stage. The ``eq_data`` bits of partition p
(``eq_data[96p+95:96p]``) are pinned on the south edge directly below it, in
lane order. The stream handshake, ``clk``, ``rst_n``, ``scan_en``,
``test_mode`` and the ports of core chain 16 are pinned at the middle of the
south edge, where the clock trunk runs north through the middle channel. The
north strip holds the AHB slave, register file, slot timer, sequencer, merge
decision and collector, with ``tm_*``, ``ahb_*``, ``hclk``, ``hresetn``,
``zc_in``, core chain 17 and the AHB chain pinned above it. The two core chains
take the halves of one path that runs along the south strip and back along the
north strip, because the north strip holds three times the south strip's
flops. The ports of each partition's
chains (``scan_in[4p+3:4p]`` and ``scan_out[4p+3:4p]``) stand next to that
partition. The few signals between the strips pass through the channels.

TopMetal2 straps run east to west over the whole top and meet the partitions'
TopMetal1 straps. A TopMetal2 line wider than 5 um must keep 5 um from a
parallel neighbour where they run side by side for over 50 um (TM2.bR), in
straps and rings alike. The top therefore keeps every TopMetal2 line at 4.8 um
or narrower, and the platform's stock ring (5 um lines 2 um apart) is not used.

For straps fed from the east and west edges with an evenly spread load, the
drop at the middle is I x 0.0145 ohm x 3,750 um / (8 W), where W is the summed
width of one net's straps. The 12 mV budget therefore needs at least 566 um of
strap width per net for each ampere. Straps of 4.8 um on a 37.8 um pitch give
each net about 48 straps, or 230 um, which is enough for about 0.4 A. The
workload's power tells you whether this holds.

Cell estimates
--------------

=================== ====== ============= =========================== ===========================
Level               Copies Planned cells Locked ``cells`` setting    Synthesized bound (1.5x)
=================== ====== ============= =========================== ===========================
``tmb_part``        4      16,000        32,000                      48,000
``tmb_top`` (own)   1      9,000         18,000                      27,000
Whole design               73,000
sky130 reference           73,000        146,000                     219,000
=================== ====== ============= =========================== ===========================

The whole design also holds 20 SRAMs. The locked setting is twice the plan,
and sign-off's size check accepts a synthesized netlist up to 1.5 times the
setting.

The first synthesis corrected the planned size of the top. The partition
came out at 13,974 cells (12,994 without buffers), near its plan (run
``part_place_1``). The IHP synthesis of ``make_signoff_1`` gave the top's own
logic 15,483 cells, about 1.7 times its plan, because it holds 3,394
flip-flops (run ``sky130_synth_2``, which recounted that synthesis): the two
input registers of every equalizer beat for each partition (about 880
flip-flops), the collector's assembly and skid registers for four partitions
(about 1,000), and the register file with its configuration copies. None of
it can be removed without changing the function, so the planned size of the
top was raised to 14,000 cells and that of the whole design to about 70,000 at
synthesis. Tie cells, scan and repair brought the placed top to 20,380 cells
(run ``top_place_1``).

The clock-gating revision (run record ``rtl_change_2``) replaced the
multiplexers that held the top's registers by clock gates. In run
``make_signoff_2`` synthesis gave 14,032 cells in each partition and 9,677 at
the top by sign-off's count, near the first plan and well under the locked
settings. ``CARRIERS_PER_CYCLE`` stays at 2, because 1 would break the
throughput of 256 cycles per symbol and the interface's ``eq_ready``.

Sky130 reference
----------------

The same RTL, with the sky130 wrappers in place of the IHP ones, is synthesized
at ss, 1.60 V and 100 C at 80 MHz (12.5 ns, setup uncertainty 0.375 ns). The
AHB clock stays at 100 MHz, and the port budgets are those of IHP. The cell
count and worst slack are recorded. The sky130 memories have only a typical
view (``TT_1p8V_25C``), so every path into or out of them carries the 10%
derate for typical-only views, and any figure that rests on them is an
estimate. The reference is not placed or routed. ``make sky130-sta``
synthesizes it with the hierarchy kept, buffers its high-fanout nets in
OpenROAD without placement and times it with wire-load models, so every slack
is an estimate.

Run ``sky130_synth_2`` synthesized the RTL with the partition's new root-gate
enable, its configuration registers behind the root gate and the block clock
gates of the top. Cells are standard cells, as in sign-off's count, with the
memories apart.

===================================== ======================= ========== ===========
Level                                 Cells                   Flip-flops Clock gates
===================================== ======================= ========== ===========
``tmb_top``, own logic                7,643                   3,431      141
``u_part0``                           10,095                  2,110      54
``u_part1``, ``u_part2``, ``u_part3`` 10,110 each             2,110 each 54 each
**Whole design**                      **48,068** and 20 SRAMs **11,871** **357**
===================================== ======================= ========== ===========

Each partition holds its 2,110 flip-flops and 5 SRAMs. ``u_part0`` maps to a
few cells fewer than the other three. The top's 141 clock gates are
the 6 block gates of the RTL and 135 that synthesis inserts, and each
partition's 54 are its root gate and 53 inserted ones.

====================================== =============================================================
Figure at ss, 1.60 V, 100 C, 80 MHz    Value
====================================== =============================================================
Setup WNS, ``clk`` (estimate)          -0.804 ns
Worst setup path, start                ``u_part0.u_sample_pipe.g_lane[0].u_error_power.square_i[3]``
Worst setup path, end                  ``u_part0.u_sample_pipe.power[11]``
Setup TNS (estimate)                   -102.488 ns over 128 endpoints
Bank read into its register (estimate) +5.195 ns
Hold WNS                               -0.601 ns, ``hresetn`` removal, not repaired
====================================== =============================================================

The worst path sums the two squares of the error-power unit, shifts the sum by
``EPS_SHIFT`` and saturates it to 16 bits. Its carry runs through a chain of
``maj3`` cells. The same path fails in both lanes of every partition, and the
128 failing endpoints are exactly the 32 error-power register bits of each
partition. The path reaches no memory, so it does not rest on the typical-only
view. The bank read has several nanoseconds to spare, because the sky130 macro
launches its read data from the falling edge. Hold is not repaired, since the
reference has no clock tree.

Cell count against IHP
~~~~~~~~~~~~~~~~~~~~~~

In run ``make_signoff_1`` the IHP synthesis gave 71,379 cells (15,483 at the
top and 13,974 in each partition) and the sky130 reference 47,788. Both
syntheses were repeated on the sources of commit ``8aa9207``, whose synthesis
inputs equal those of that run, and gave the same totals. The table splits
them by cell kind. Partition ``u_part0`` of sky130 has 10,104 cells and the
other three 10,108.

===================== ========== ========== ========== ========== ========== ==========
Kind                  sky130 top sky130     sky130     IHP top    IHP        IHP
                                 partition  total                 partition  total
===================== ========== ========== ========== ========== ========== ==========
Flip-flops            3,395      2,110      11,835     3,394      2,110      11,834
Clock gates           138        53         350        0          44         176
Adders, majority, XOR 189        1,576      6,507      73         1,068      4,345
Multiplexers          515        353        1,929      1,292      55         1,512
Inverters             171        358        1,600      1,264      1,521      7,348
Buffers               0          0          0          1,564      980        5,484
Tie cells             16         9          52         2          2          10
Other logic           2,936      5,649      25,515     7,894      8,194      40,670
**All**               **7,360**  **10,108** **47,788** **15,483** **13,974** **71,379**
===================== ========== ========== ========== ========== ========== ==========

The flip-flops agree to one, and every sky130 partition holds 2,110 of them,
so all four partitions are in the smaller count. The difference of 23,591
cells has three causes:

* The IHP netlist keeps 5,484 buffers that ABC leaves, which the IHP flow
  removes at the floorplan. The sky130 netlist has none.
* The IHP kit has far fewer logic cells. It has no majority or three-input
  XOR cell, and of the AND-OR-invert cells only ``a21o``, ``a21oi``,
  ``a221oi``, ``a22oi`` and ``o21ai``. sky130 maps carries to ``maj3`` (2,056
  cells) and uses wider cells such as ``a311oi`` and ``o2111ai`` and cells
  with an inverted input such as ``a2bb2oi``. IHP needs 5,748 more inverters and 15,155 more other
  gates for the same logic, and 2,162 fewer adder cells.
* At ``make_signoff_1`` the IHP top was synthesized without clock gating, so
  its enabled registers hold their value through 1,292 multiplexers. The
  sky130 script gates them with 138 clock gates and needs 515. The IHP step
  gates only groups of 4 or more flip-flops, so the IHP partition has 44
  gates against 53.

RTL freeze
----------

The RTL is frozen at commit ``c022f28``. Its coverage (100% of lines and 99.5%
of branches over the twelve testbench runs) is held in CI from then on. A later
change to the RTL needs a reason from a report, a review or a failing test, and
the run record that gives it.

Changes since the freeze:

- The interrupt level that crosses to ``hclk`` leaves a register on ``clk``
  instead of a gate of seven registers, which the crossings check of the top
  found (run record ``rtl_change_1``).
- Clock gating for idle power: the partition's root-gate enable moved into
  ``tmb_gate_enable`` and its configuration shadow registers behind the root
  gate, the top got block gates over the input stage, the collector and the
  merge decision, and every gate opens while its domain's reset is asserted.
  The first full pass had measured idle power at 47.2% of full load (run
  records ``check_idle_power_2`` and ``rtl_change_2``). The design review
  keeps the cases of this revision as CG-1 to CG-4.

Planned figures
---------------

These are the figures that this plan expects. The records in ``runs/`` give
the measured ones.

=================================== ========================= ==================
Figure                              Planned figure            Limit
=================================== ========================= ==================
Bank write after block input        cycle 7                   cycle 8
Cycles per symbol                   256                       256
Last sounding beat to last map beat about 1,100 cycles        2,500 cycles
SRAM read margin, slow corner       about 1.15 ns             positive slack
Partition outline                   905.28 x 1,462.86 um
Partition utilization               54%                       54%
Top outline                         3,745.92 x 1,871.10 um    2:1
Channels between partitions         29.76 um                  30 um at most
Partition cells                     16,000                    32,000 setting
Top cells                           14,000                    18,000 setting
IR drop, partition and top          under 2% and 1%           2% and 1%
Idle power over full load           under 15%                 15%
=================================== ========================= ==================
