Partition global route, fourth run
==================================

This run placed the root gate's enable register (``active_q``) beside the
gate, fixed the gate before the tree, clocked the register from the gate's
own clock net and repaired once more after the antenna repair. The tree
builder left the gate where it was::

   pre_cts: u_root_gate.u_cell held at 467040 22680
   post_cts: active_q$_DFF_PN0_ clocked from clknet_leaf_2_clk with u_root_gate.u_cell
   [INFO RSZ-0032] Inserted 720 hold buffers.

The second repair after antenna repair found 8 slew and 6 capacitance
violations and buffered 20 nets, and setup at the bank 1 write data was met
again. One setup miss remained::

   final | ... |   -0.096 |  -0.1 |  -0.1 |      1 | active_q$_DFF_PN0_/D
   worst slack max -0.10
   worst slack min 0.15

``active_q`` captures the ``ctl_active`` port, whose budget counts from the
mean clock arrival of the registers. Clocked with the gate, about 2 ns ahead
of that mean at the slow corner, it lost that time from its port budget, and
it would also fail the sign-off rule that port registers are clocked within
500 ps of the mean. The register is instead left on its leaf and gets an
``sg13g2_buf_4`` of its own when that leaf buffer is over 100 um away. A
trial on the placed database put the buffer 846 um from the leaf buffer and
gave 46 ps of slew at the register, 0.35 ns after the mean arrival at the
slow corner. This run was not routed in detail.

The CI floorplan check failed on this placement because a chain's scan path
passed through a repair buffer that also fed functional loads. The chain
itself was whole. The check now follows scan paths through any buffer tree,
traced all 2,110 flops on four chains of 527 and 528, and still failed on a
copy with one ``SCD`` disconnected (chain 1 traced through one flop).
