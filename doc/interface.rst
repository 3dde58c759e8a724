Interface of the tone-map builder
=================================

The tone-map builder (``tmb_top``) takes the equalizer's stream of sounding
symbols, measures the error power of each of 2,048 carriers in each of 8 time
slots of the mains half cycle, turns the sums into bit loadings and merges
adjacent slots into at most 4 tone maps, which it sends to the MAC. Software
programs it over an AHB-Lite slave. This page gives everything that is seen at
the ports and registers. You can verify the block from it alone.

Clocks and resets
-----------------

========== ======================== =====================================================
Port       Clock                    Contents
========== ======================== =====================================================
``clk``    115 MHz (8.695 ns)       Core domain: everything except the AHB slave
``hclk``   100 MHz, asynchronous    AHB-Lite slave, bridge front half, ``ahb_irq``
========== ======================== =====================================================

In scan shift both clocks run at 25 MHz with ``scan_en`` and ``test_mode`` at 1.

``rst_n`` resets the core domain. It is asserted asynchronously and released
through a two-stage synchronizer on ``clk``. ``hresetn`` resets the AHB domain
directly and must be released synchronously to ``hclk``, as AHB systems do.

=========== ========================================================================
Reset       Minimum length
=========== ========================================================================
``rst_n``   16 cycles of ``clk`` and 16 cycles of ``hclk``, whichever is longer
``hresetn`` 16 cycles of ``hclk`` and 16 cycles of ``clk``, whichever is longer
=========== ========================================================================

Both minimums cover the slower of the two clocks because each reset must clear a
handshake that crosses into the other domain: the bridge request must be seen
low by the core, and the core's acknowledge must be seen low by the AHB side,
before a new transfer can start.

A reset of the core domain alone:

* returns every core register, the sequencer and the slot timer to their reset
  values (IDLE, out of lock, counts zero, configuration at reset values);
* drives ``eq_ready`` and ``tm_valid`` low while it lasts;
* ends with an ERROR response every AHB access in flight that the core has not
  yet served (one that it has already served may end normally), and answers
  every AHB access with ERROR until the release has reached the AHB side (at
  most 4 ``hclk`` cycles after the core leaves reset);
* leaves the SRAM contents undefined. Every frame begins by writing the sums, so
  no old content is ever read.

A reset of the AHB domain alone:

* returns the AHB slave to its idle state with ``ahb_hreadyout`` high,
  ``ahb_hresp`` OKAY and ``ahb_irq`` low. ``ahb_irq`` follows the core's
  interrupt state again within 4 ``hclk`` cycles of the release;
* leaves the core running. A register write in flight either completes intact
  or has no effect, because the bridge's address, data and direction registers
  have no reset and hold their values until the core has finished. The AHB
  master sees no response for the interrupted transfer.

An access in the first cycle after ``hresetn`` ends is served normally. After
``rst_n`` ends, an access gets either ERROR without effect or a normal
response, depending on whether the release has reached the AHB side. It is
never left without a response.

Top-level ports
---------------

The equalizer stream enters on the south edge, and the tone-map stream and AHB
leave on the north edge.

Equalizer stream
~~~~~~~~~~~~~~~~

================== ===== ====== ===========================================================
Port               Dir   Width  Meaning
================== ===== ====== ===========================================================
``eq_valid``       in    1      Beat valid
``eq_ready``       out   1      Beat accepted when both are high, driven from a register
``eq_data``        in    384    8 lanes of 48 bits, lane l at bits 48l+47 to 48l
``eq_sop``         in    1      First beat of a symbol
``eq_eop``         in    1      Last beat of a symbol
================== ===== ====== ===========================================================

A lane holds, from bit 0 upward, equalized I, equalized Q, decided I and
decided Q, each 12 bits in two's complement. A symbol has exactly 256 beats. In
beat k (0 to 255) lane l carries carrier ``512*(l/2) + 2*k + (l mod 2)``, so
lanes 2p and 2p+1 (``eq_data[96p+95:96p]``) feed partition p.

``eq_ready`` is low only while the core domain is in reset. Outside SOUND every
beat is accepted and discarded. On entry to SOUND the rest of any symbol that
is already in progress is discarded, and the input stage waits for the next
``eq_sop``.

Tone-map stream
~~~~~~~~~~~~~~~

================== ===== ====== ===========================================================
Port               Dir   Width  Meaning
================== ===== ====== ===========================================================
``tm_valid``       out   1      Beat valid, held with its data until accepted
``tm_ready``       in    1      Beat accepted when both are high
``tm_data``        out   128    32 loadings of 4 bits, carrier ``32*tm_beat + i`` at bits 4i+3 to 4i
``tm_map``         out   2      Tone map of the beat
``tm_beat``        out   6      Beat within the map (carriers ``32*tm_beat`` to ``32*tm_beat + 31``)
``tm_last``        out   1      Last beat of the set
================== ===== ====== ===========================================================

A set contains ``64 * MAPS.count`` beats, one for each map and beat number. The
order of beats is free, so the MAC must write each beat at its own address.
``tm_last`` is set on the final beat of the set, whichever it is.

AHB-Lite slave and interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ===== ====== ===========================================================
Port               Dir   Width  Meaning
================== ===== ====== ===========================================================
``ahb_hsel``       in    1      Slave select
``ahb_haddr``      in    12     Byte address
``ahb_htrans``     in    2      IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``     in    1      Write
``ahb_hsize``      in    3      Transfer size, only word (2) is legal
``ahb_hwdata``     in    32     Write data, in the data phase
``ahb_hready``     in    1      Previous transfer ends
``ahb_hrdata``     out   32     Read data, from a register
``ahb_hreadyout``  out   1      From a register
``ahb_hresp``      out   1      0 OKAY, 1 ERROR, from a register
``ahb_irq``        out   1      Interrupt, high level, from a register on ``hclk``
================== ===== ====== ===========================================================

Every NONSEQ or SEQ transfer with ``ahb_hsel`` and ``ahb_hready`` high is
passed to the core domain and waits there, so each access takes several
``hclk`` cycles with ``ahb_hreadyout`` low. An access ends at most 6 ``clk``
cycles plus 7 ``hclk`` cycles after its address phase. ERROR takes the usual
two cycles. A transfer gets ERROR when:

* ``ahb_hsize`` is not 2 or ``ahb_haddr[1:0]`` is not 0;
* the address is not in the register map below;
* it writes a configuration register while the sequencer is in SOUND, LOAD,
  MERGE or EMIT (the write has no effect);
* the core domain is in reset.

Writes to read-only registers are ignored and answered OKAY. BUSY and IDLE
transfers get a zero-wait OKAY.

Zero crossing, scan and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ====== ===========================================================
Port                Dir   Width  Meaning
=================== ===== ====== ===========================================================
``zc_in``           in    1      Mains zero-crossing detector, asynchronous, both edges count
``rst_n``           in    1      Core reset, active low
``hresetn``         in    1      AHB reset, active low
``scan_en``         in    1      Scan shift enable, also the test enable of every clock gate
``test_mode``       in    1      Test mode: ``rst_n`` bypasses the reset synchronizer
``scan_in``         in    19     Chains 0 to 15 in partitions (4 each), 16 and 17 core, 18 AHB
``scan_out``        out   19     As ``scan_in``
=================== ===== ====== ===========================================================

Register map
------------

Every register is 32 bits wide at a word address. Bits not listed read 0.
Configuration registers (C) may be written only in IDLE and DONE.

====== =================== ==== ==============================================================================
Offset Name                Kind Fields
====== =================== ==== ==============================================================================
0x000  ``ID``              R    0x544D4201
0x004  ``CTRL``            W    [0] start, [1] abort (both write 1, read 0), [8] irq_enable (read-write)
0x008  ``STATUS``          R    [2:0] state, [4] done, [5] timeout, [6] malformed, [8] lock, [18:16] slot
0x010  ``EPS_SHIFT``       C    [3:0] right shift of the error power
0x014  ``SYMBOLS``         C    [3:0] symbols per slot, 0 taken as 1, reset 1
0x018  ``MARGIN``          C    [7:0] margin, 4.4 fixed point
0x01C  ``BIT_CAP``         C    [3:0] bit cap, reset 12
0x020  ``THR0``            C    thresholds 0 to 3, 8 bits each, threshold t at bits 8(t mod 4)+7 to 8(t mod 4)
0x024  ``THR1``            C    thresholds 4 to 7
0x028  ``THR2``            C    thresholds 8 to 11
0x02C  ``MERGE_THR``       C    [14:0] merge threshold
0x030  ``FRAME_TIMEOUT``   C    [15:0] frame time-out in units of 4,096 ``clk`` cycles, 0 disables
0x034  ``ZC_HOLDOFF``      C    [23:0] hold-off after an accepted edge, in ``clk`` cycles
0x038  ``ZC_TIMEOUT``      C    [23:0] loss-of-lock time-out, in ``clk`` cycles, reset 0xFFFFFF
0x040  ``SLOT_B0``..``B6`` C    [23:0] start of slot s+1 in ``clk`` cycles after the edge (0x040 + 4s)
0x060  ``NOTCH0``..``7``   C    [31] enable, [26:16] last carrier, [10:0] first carrier (0x060 + 4n)
0x080  ``DROPPED``         R    [15:0] symbols dropped in this frame, saturating
0x084  ``ACCEPTED``        R    [6:0] symbols accumulated in this frame
0x090  ``DIST0``..``6``    R    [14:0] summed distance between slot s and s+1 (0x090 + 4s)
0x0B0  ``MAPS``            R    [2:0] map count, [14:8] map ends (bit s set when a map ends at slot s)
====== =================== ==== ==============================================================================

Every other register resets to 0. Status bits 4 to 6 are cleared by CTRL.start
and by CTRL.abort. ``ahb_irq`` is high while irq_enable is set and any of
STATUS bits 4 to 6 is set. It follows STATUS within one ``clk`` cycle and two
``hclk`` cycles.

DIST and MAPS keep the result of the last MERGE. CTRL.start and CTRL.abort
leave them, and a MERGE that CTRL.abort interrupts still completes them.

STATUS.state encodes IDLE 0, SOUND 1, LOAD 2, MERGE 3, EMIT 4 and DONE 5.

Operation
---------

Sounding frame
~~~~~~~~~~~~~~

You write the configuration in IDLE or DONE and then set CTRL.start. The
sequencer clears DROPPED, ACCEPTED and the slot counts and enters SOUND.

The slot timer runs at all times and takes either edge of ``zc_in`` as a zero
crossing. A ``zc_in`` edge takes effect on the second ``clk`` edge after the
``clk`` edge that first samples it, and is ignored if that is fewer than
``ZC_HOLDOFF`` cycles after the last accepted edge. A symbol whose first beat
is accepted on or after that edge belongs to the new half cycle. An accepted
edge restarts the half-cycle counter and sets lock. The slot is the number of
``SLOT_B`` registers that the counter has reached (counter >= ``SLOT_Bs``), so
the boundaries must be programmed in rising order. When the counter reaches ``ZC_TIMEOUT`` without an accepted edge,
lock is lost until the next edge. STATUS.lock and STATUS.slot show the timer.
STATUS.slot has no meaning while lock is 0.

In SOUND a symbol takes the timer's slot at its first beat. It is accumulated
if lock is set at that beat and its slot holds fewer than ``SYMBOLS`` symbols in
this frame. Otherwise it is consumed and counted in DROPPED. A symbol is
counted at its first beat, unless that beat is itself malformed, and stays
counted if it turns out malformed later. The first symbol of each slot writes
its error power, and later ones add to the sums.

For carrier c of an accumulated symbol::

    dI = eq_i - dec_i,  dQ = eq_q - dec_q        (13-bit signed)
    e  = min((dI*dI + dQ*dQ) >> EPS_SHIFT, 65535)
    S  = e                          first symbol of the slot
    S  = min(S + e, 65535)          later symbols

When every slot holds ``SYMBOLS`` symbols, the pipeline drains and the
sequencer enters LOAD. The frame takes symbols, framing errors and its time-out
up to the clk cycle after the one in which the last symbol's final beat is
accepted, so a symbol whose first beat is accepted in that cycle is counted in
DROPPED. Later beats are discarded as outside SOUND.

Bit loading
~~~~~~~~~~~

LOAD turns each carrier's 8 sums into loadings. The log of a sum is a 4.4
fixed-point number: for S = 0 it is 0; otherwise n is the position of the
most significant one and the fraction is the 4 bits below it (padded with zeros when
n < 4), so ``L = 16*n + fraction``. The loading is::

    b = number of t in 0..11 with L + MARGIN < THR[t]    (9-bit compare)
    b = min(b, BIT_CAP)
    b = 0 if any enabled notch has first <= c <= last      (c is 0 to 2047)

The distance between slots s and s+1 is the sum over all carriers of
``|b[s] - b[s+1]|``. Each partition sums its own 512 carriers (13 bits), and
DIST shows the total.

Merge and tone maps
~~~~~~~~~~~~~~~~~~~

MERGE removes every boundary whose distance is at most ``MERGE_THR``. If more
than 3 remain, the 3 with the largest distance are kept, and of equal distances
the lower slot wins. The kept boundaries split the 8 slots into ``MAPS.count``
maps of adjacent slots, numbered from slot 0 upward.

The loading of carrier c in map m is the minimum of its loadings over the slots
of that map. EMIT sends every map in beats of 32 carriers. The sequencer enters
DONE when the beat with ``tm_last`` has been accepted at the port, sets
STATUS.done and, if enabled, raises ``ahb_irq``.

DONE holds until CTRL.start begins the next frame or CTRL.abort returns to
IDLE. The loadings stay readable only through the tone-map stream.

Errors and special cases
~~~~~~~~~~~~~~~~~~~~~~~~

===================================================== ======================================================================
Case                                                  Outcome
===================================================== ======================================================================
Beat in SOUND with no symbol in progress and no sop   Discarded
Beat outside SOUND                                    Accepted and discarded
sop inside a symbol                                   Malformed
eop before beat 255                                   Malformed
Beat 255 without eop                                  Malformed
Malformed symbol in SOUND                             Accumulation stops, the pipeline drains, DONE with STATUS.malformed
                                                      and STATUS.done clear, no tone map is sent
Frame time-out in SOUND                               As malformed, but with STATUS.timeout in place of STATUS.malformed
Loss of lock                                          Symbols starting while out of lock are dropped. The frame time-out
                                                      still counts, in ``clk`` cycles from entry to SOUND
``zc_in`` glitch within ``ZC_HOLDOFF``                Ignored
CTRL.start outside IDLE and DONE                      Ignored
CTRL.abort in any state                               IDLE, counts cleared, partitions cleared, collector emptied except a
                                                      beat already offered on ``tm_*``, which stays until accepted
Write to a configuration register while busy          ERROR, no effect
Access while the core domain is in reset              ERROR
Start and abort in one write                          Abort wins
===================================================== ======================================================================

Only the first error of a frame is reported, and a malformed beat wins over a
time-out in the same cycle. A malformed or timed-out frame leaves partial sums
in the banks, which the next frame overwrites because its first symbol of each
slot writes instead of adding.

Partition ports
---------------

Each partition (``tmb_part``) holds carriers 512p to 512p+511. Every
functional input but ``clk``, ``rst_n`` and ``part_id`` is registered in the
partition, and every output is driven from a register.

==================== ===== ====== =================================================================
Port                 Dir   Width  Meaning
==================== ===== ====== =================================================================
``clk``              in    1      Core clock, enters the root clock gate
``rst_n``            in    1      Synchronized core reset
``part_id``          in    2      Partition number, tied at the top
``smp_valid``        in    1      Sample pair valid
``smp_data``         in    96     Lanes 2p and 2p+1 of one beat
``smp_pair``         in    8      Carrier pair k (local carriers 2k and 2k+1)
``smp_slot``         in    3      Slot of the symbol
``smp_init``         in    1      First symbol of its slot: write instead of add
``ctl_active``       in    1      Root clock gate enable
``cfg_wr``           in    1      Configuration write
``cfg_addr``         in    6      Register word address
``cfg_data``         in    32     Register value
``ctl_load``         in    1      Pulse: start LOAD
``ctl_emit``         in    1      Pulse: start EMIT
``ctl_abort``        in    1      Pulse: clear load, distance and emit logic
``ctl_map_last``     in    7      Map ends, as MAPS[14:8], held through EMIT
``sts_load_done``    out   1      Pulse: LOAD finished and all partials sent
``sts_emit_done``    out   1      Pulse: last transfer accepted
``dst_valid``        out   1      Distance partial valid
``dst_index``        out   3      Boundary s
``dst_data``         out   13     Partial distance of boundary s
``tmo_valid``        out   1      Transfer valid
``tmo_ready``        in    1      Collector ready, registered in the partition
``tmo_data``         out   32     8 loadings, carrier 8*block + i at bits 4i+3 to 4i
``tmo_map``          out   2      Map
``tmo_block``        out   6      Block of 8 local carriers
``scan_en``          in    1      Scan shift enable
``test_mode``        in    1      Not read inside the partition, declared to match the top
``scan_in``          in    4      Chains
``scan_out``         out   4      Chains
==================== ===== ====== =================================================================

The configuration bus carries every register write that the core accepts, with
``cfg_addr`` the word address and ``cfg_data`` the value. Each partition keeps
the copies it needs and ignores the rest.

A transfer on ``tmo_*`` takes place in each cycle in which ``tmo_valid`` is high
and the partition's registered copy of ``tmo_ready`` is high. The collector
therefore takes every transfer that arrives one cycle after it drove
``tmo_ready`` high, and keeps two skid entries for each partition.

After ``ctl_load`` the partition reads its four banks for 512 cycles, writes
the loading memory, and sends its 7 partials on ``dst_*`` one per cycle in
order of s, followed by ``sts_load_done``. After ``ctl_emit`` it sends, for
each map in order and each block 0 to 63, one transfer with the minimum over
the map's slots, and pulses ``sts_emit_done`` once the last one is accepted.

``ctl_active`` must be high in the cycle before a sample reaches the partition
input register and in every cycle of LOAD, EMIT and an abort. The top holds it
high for 16 cycles after the last beat and for 8 cycles after an abort.

Memory mapping
--------------

The banks and the loading memory are reached through the technology wrappers.

============= ====================================== =============================================
Memory        IHP SG13G2                             sky130 reference
============= ====================================== =============================================
Bank          ``RM_IHPSG13_2P_512x32_c2_bm_bist``    ``sky130_sram_2kbyte_1rw1r_32x512_8``
              port A writes, port B reads            port 0 writes, port 1 reads
Loading       ``RM_IHPSG13_1P_512x32_c2_bm_bist``    ``sky130_sram_2kbyte_1rw1r_32x512_8`` port 0
Clock gate    ``sg13g2_slgcp_1``                     ``sky130_fd_sc_hd__sdlclkp_4``
============= ====================================== =============================================

Bank b of a partition holds slots 2b and 2b+1. The word at address
``256*(slot mod 2) + k`` holds the sum of local carrier 2k in bits 15 to 0 and
of carrier 2k+1 in bits 31 to 16. The loading memory holds at address
``64*slot + block`` the loadings of local carriers ``8*block`` to
``8*block + 7``, carrier ``8*block + i`` at bits 4i+3 to 4i.

Every read is captured by a register without an enable at the first clock edge
after it, and a read starts only when its data has a place downstream.
