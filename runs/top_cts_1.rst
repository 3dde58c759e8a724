Top clock tree, split by strip
==============================

The first tree of ``tmb_top`` was built with the stock settings (leaf
clusters of 8, a buffer every 100 um) and the partitions' insertion delay
taken from their views. The tree builder put the four partition clock pins on
a macro tree of their own and the 3,300 ``clk`` registers on one register
tree::

   [INFO CTS-0011]  Clock net "clk" for macros has 4 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 3300 sinks.
   [INFO CTS-0012]     Minimum number of buffers in the clock path: 18.

Both trees branched over the partitions, where no cell can stand, so their
buffers were moved into the channels and strips. The west half of the macro
tree ran 850 um up the channel between ``u_part1`` and ``u_part2`` and back
down, and the register tree ended in leaf wires of up to 0.69 ns::

     2    0.359    0.061    0.211    1.198 ^ wire13534/X (sg13g2_buf_16)
     1    0.295    0.096    0.770    1.968 ^ wire13533/X (sg13g2_buf_16)
                   0.581    0.296    2.264 ^ u_part0/clk (tmb_part)

The partitions' clock pins arrived 1.06 to 2.26 ns after the port, with edges
of 0.24 to 0.78 ns, and the registers spread over 1.53 ns. Stock options
(``-obstruction_aware``, ``-balance_levels``, macro clusters of 2, shorter
repair wires) changed neither by more than 0.2 ns.

Two hooks now build the tree:

- ``clock_split.tcl`` (before the tree) gives each strip its own clock net
  and buffer, so that no branch crosses a partition.
- ``partition_clock.tcl`` (after the tree) replaces the partitions' branch
  by a trunk along the south strip, from the port to a point between each
  pair of partitions and on to each clock pin, one ``sg13g2_buf_16`` every
  470 um or less. It adds delay buffers at the trunk root while the
  partitions' own registers (pin arrival plus the mean clock tree path of the
  slow view) come earlier than the top's registers. The tree builder then
  runs with ``-no_insertion_delay``.

Hold at the partition pins cannot be repaired in the flow, which loads both
corners (see ``top_place_1.rst``). ``partition_hold.tcl`` repairs it with the
fast corner alone after the tree, to a margin of 0.1 ns, and the flow
constraints keep those paths out of the flow's own hold repair.

Both runs below are from the placed top. The first used views of the
partition's clock-tree database, the second the routed partition's final
views, so the partition latencies differ.

=============================================== ============= =============
Figure (slow corner unless noted)               Stock tree    Split, trunk
=============================================== ============= =============
``clk`` register insertion, mean                3.876 ns      2.812 ns
``clk`` register skew, slow / typical / fast    1.526 ns      0.400 / 0.283 / 0.218 ns
``hclk`` register skew                          0.051 ns      0.046 ns
Partition clock pins, arrival                   1.06 to 2.26 ns  1.05 to 1.14 ns
Partition registers, mean (pin plus view)       3.862 ns      3.111 ns
Setup WNS, ``func``                             +0.099 ns     -0.098 ns
Hold WNS, ``func`` fast                         -0.291 ns     +0.101 ns
Hold TNS, ``func`` fast                         -22.067 ns    0
=============================================== ============= =============

The trunk is not fast enough to match the top's registers: even without delay
buffers the partitions' registers sit 0.30 ns after the top's mean at the slow
corner (0.17 ns typical, 0.10 ns fast). That costs the paths into the
partitions and helps those out of them. The setup miss of -0.098 ns (TNS
-0.443 ns) is from ``tm_ready`` to the collector's ``tm_data`` registers, a
top path through five placement buffers, and is left to repair at global
route. The one-corner hold repair added 116 buffers, the flow's own 151.

Slack is from placement parasitics, with clocks propagated.
