Integration notes
=================

The tone-map builder is delivered as one hardened top level, ``tmb_top``, that
contains four placements of the hardened partition ``tmb_part``. The same RTL
maps to IHP SG13G2 or to sky130 through the technology wrappers in
``rtl/tech/ihp`` and ``rtl/tech/sky130``. You choose the kit by the wrapper
directory that you compile, and nothing else in the RTL changes.

Memory and clock-cell mapping
-----------------------------

================== ========================================== ================================================
Wrapper            IHP SG13G2                                 sky130 reference
================== ========================================== ================================================
``tmb_ram_2p``     ``RM_IHPSG13_2P_512x32_c2_bm_bist``        ``sky130_sram_2kbyte_1rw1r_32x512_8``
``tmb_ram_1p``     ``RM_IHPSG13_1P_512x32_c2_bm_bist``        ``sky130_sram_2kbyte_1rw1r_32x512_8``
``tmb_clock_gate`` ``sg13g2_slgcp_1``                         ``sky130_fd_sc_hd__sdlclkp_4``
``tmb_sync``       Two flip-flops of the kit                  Two flip-flops of the kit
================== ========================================== ================================================

Every partition holds four ``tmb_ram_2p`` (the accumulation banks) and one
``tmb_ram_1p`` (the loading memory), so the design holds 20 SRAMs.

Pin connections
~~~~~~~~~~~~~~~

================================== ================================================================
Macro and pins                     Connection
================================== ================================================================
IHP two-port, port A               Writes only: ``A_WEN`` and ``A_MEN`` on the write enable,
                                   ``A_REN`` at 0, ``A_BM`` on the bit mask, ``A_DOUT`` open
IHP two-port, port B               Reads only: ``B_REN`` and ``B_MEN`` on the read enable,
                                   ``B_WEN`` at 0, ``B_BM`` and ``B_DIN`` at 0
IHP single-port                    ``A_MEN`` on the enable, ``A_WEN`` or ``A_REN`` by direction,
                                   ``A_BM`` all ones
IHP, every port                    ``A_DLY`` and ``B_DLY`` at 1, as the kit requires
IHP, every port                    All ``*_BIST_*`` inputs at 0, so BIST is off
IHP supplies                       ``VDD!`` and ``VDDARRAY!`` to VDD, ``VSS!`` to VSS
sky130 as a bank                   Port 0 writes, port 1 reads
sky130 as the loading memory       Port 0 alone, ``csb1`` at 1
sky130 byte mask                   ``wmask0`` bit i from bit 8i of the wrapper's mask
``tmb_clock_gate``                 ``GATE`` on the enable, ``SCE`` on ``scan_en``
================================== ================================================================

The sky130 macro writes whole bytes, so the wrapper takes one mask bit from
each byte. The RTL therefore keeps the mask constant within each 16-bit half
of a word, which is also all that the accumulator needs.

Read behaviour
~~~~~~~~~~~~~~

The two kits' memories present read data differently.

=========================== ===================================== =======================================
Behaviour                   IHP                                   sky130 model
=========================== ===================================== =======================================
Read data valid             After the clock-to-output time of     3 ns after the falling edge of the
                            the read edge                         read cycle
Read data held              Until the next read on that port      Until 1 ns after the next rising edge,
                                                                  then X
Read and write of one       Not handled by the macro              Not handled, a warning in simulation
address in one cycle
=========================== ===================================== =======================================

Two rules make both mappings behave the same, and they must hold in any change
to the RTL:

* Every read is captured by a register without an enable at the first rising
  edge after the read. A read starts only when its data has a place
  downstream.
* A bank is never read and written at one address in the same cycle. At two
  carriers per cycle an address comes back only after 256 cycles.

The testbench runs on both mappings and must give identical cycle counts.

Clock gates
~~~~~~~~~~~

The gates that Yosys inserts for registers with an enable are named as the
kit's gate cell (``sg13g2_slgcp_1`` is dont_use in the kit, so it must be
named). Yosys leaves their SCE tied low. The scan step connects every SCE to
``scan_en`` before it stitches the chains, and the CI scan check fails on any
gate whose SCE is elsewhere.

Timing of the memories
~~~~~~~~~~~~~~~~~~~~~~

The IHP memories have slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -55 C) views. The fast corner pairs the standard cells' -40 C view
with the memories' -55 C view, the nearest that the kit provides. The sky130
memory has only a typical view (1.8 V, 25 C), so its paths carry the 10%
derate for typical-only views and every sky130 figure that rests on it is an
estimate.

Hand-off views
--------------

The Makefile builds these views for both ``tmb_part`` and ``tmb_top`` on IHP.

============ ======================================== =====================================================
View         Corners or modes                          Notes
============ ======================================== =====================================================
GDS          one                                      Routed layout with fill
LEF          one                                      Abstract with pins and obstructions
Liberty      slow, typical, fast                      One file per corner, each written in a session of
                                                      its own, from an SDC without the clock port's
                                                      driving cell
Netlist      one                                      Final Verilog, with scan stitched
SPEF         maximum, typical and minimum RC          Extracted from the final layout
SDC          ``func`` and ``shift``                   The constraints that the level was closed with
============ ======================================== =====================================================

The sky130 reference hands off only its synthesized netlist with the cell
count and worst slack. It is not placed.

Partition and top
-----------------

The top instantiates ``tmb_part`` four times from its LEF, Liberty and GDS,
with ``part_id`` tied to the partition's number p, and partition p takes
``eq_data[96p+95:96p]``.

The partition routes signals on Metal1 to TopMetal1 and obstructs those layers
over its whole outline. The top routes up to TopMetal2, and its signals cross
between the north and south strips only in the channels between partitions.

The partition's supply pins are its TopMetal1 straps (VDD and VSS), which run
north to south over the whole partition. At the top, TopMetal2 straps run east
to west over the whole die and join each partition's TopMetal1 pins through
vias where they cross. TopMetal2 lines that are 5 um wide or wider keep 5 um
from a parallel neighbour that runs beside them for over 50 um (the kit's
TM2.bR), rings included.

The static IR drop is budgeted at 2% inside the partition and 1% at the top,
measured at 1.20 V. The top's clock tree balances its own registers against
the partition's internal insertion delay, which the partition's Liberty
carries. Each partition brings 4 scan chains, which are ``scan_in[4p+3:4p]``
and ``scan_out[4p+3:4p]`` at the top.
