sky130 reference synthesis
==========================

The same RTL with the sky130 wrappers was synthesized with Yosys against
``sky130_fd_sc_hd__ss_100C_1v60`` and the typical view of
``sky130_sram_2kbyte_1rw1r_32x512_8``, with the hierarchy kept so that the
four partitions stay separate copies. Power-domain and probe cells were left
out of the mapping.

The netlist has 47,811 cells and 20 memories. OpenSTA on the netlist alone
first read -179 ns, all of it recovery on the unbuffered reset tree (fanout
3,794). After OpenROAD's ``repair_design -pre_placement -buffer_gain 4``
(5,511 buffers, no placement, no wires) the figures were:

=================== ============
Item                Figure
=================== ============
Setup WNS (clk)     -0.804 ns
Setup TNS           -102.5 ns
Hold WNS            -0.601 ns
=================== ============

The worst setup path is a carry chain of ``maj3`` cells inside a partition,
12.6 ns against 12.125 ns. These figures rest on the memory's typical-only
view, derated by 10%, and on a netlist without wires, so they are estimates.
Hold is not repaired, because no clock tree exists.
