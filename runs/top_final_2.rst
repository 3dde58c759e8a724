Routed top with hold margin at the partition inputs
====================================================

The second routed ``tmb_top`` (variant ``hold``) starts from the same
placement as ``top_final_1.rst``. Only ``partition_hold.tcl`` changed: in its
fast-corner session the partitions' clock pins carry a hold uncertainty of
0.25 ns, so hold at the partition inputs is repaired to 0.3 ns and every
other endpoint to 0.1 ns as before::

   partition_hold: hold WNS -0.101 ns TNS -3.347 ns before
   [INFO RSZ-0032] Inserted 489 hold buffers.
   partition_hold: hold WNS 0.100 ns TNS 0.000 ns after

The 489 buffers (116 in the first run) are on the sample, configuration and
command inputs of the four partitions. They cost 0.2 points of setup at global
route and none after extraction. The router again ended with no violation,
after 24.6 minutes, and the antenna repair added 11 diodes in all.

============= ============ ============ ============ ============
Stage         func setup   func hold    shift setup  shift hold
              (slow)       (fast)       (slow)       (fast)
============= ============ ============ ============ ============
Clock tree    -0.098       +0.102       +26.568      +0.102
Global route  -0.041       +0.070       +26.625      +0.070
Final         +0.326       +0.076       +26.992      +0.076
============= ============ ============ ============ ============

=========================== ============= =============
Final figure                ``base``      ``hold``
=========================== ============= =============
Setup WNS, ``func`` slow    +0.248 ns     +0.326 ns
Hold WNS, ``func`` fast     -0.044 ns     +0.076 ns
Hold WNS, ``func`` slow     +0.090 ns     +0.251 ns
``clk`` skew, slow          0.446 ns      0.452 ns
Cells (fill excluded)       23,171        23,543
Cell area                   418,319 um2   424,397 um2
Signal wire                 1.688 m       1.693 m
=========================== ============= =============

The partitions' registers still sit 0.47 ns after the mean of the top's
``clk`` registers at the slow corner (2.906 against 2.440 ns) and 0.24 ns at
the fast corner. Slack is from one-corner sessions with the flow's extracted
SPEF and the partition views of its first routed database. The channels
measure 29.760 um as before.

Sign-off's own timing on this layout (``--only`` with the timing checks,
``-D variant=hold``) passed slack in every mode and corner, 42 of 42 items,
where the first run had missed hold by -0.053 ns. Electrical failed on two
ports of the AHB chain, ``scan_in[18]`` and ``scan_out[18]``, which meet a
flop without a buffer. The stitching joins each chain straight to its ports,
and only chains 16 and 17 got long-wire buffers there. ``scan_port_buffers.tcl``
now adds a buffer after the tree wherever a scan port lacks one.

This variant got no GDS. The partition was released again while it routed,
and its first GDS, which the first run had merged, was gone. The new abstract
reaches 3 um further east on every layer (to 890.545 um) and its clock tree
path grew from 1.64 to 2.47 ns to 2.19 to 3.52 ns at the slow corner, so the
top was rebuilt from synthesis (``top_final_3.rst``).

