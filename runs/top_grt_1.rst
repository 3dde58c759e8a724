Top global route with partition diodes
======================================

Global routing of ``tmb_top`` ran on the split tree of ``top_cts_1.rst``, with
the reserves of ``fastroute.tcl`` (0.65 on Metal2, 0.5 on Metal3, 0.15 above)
set again by ``partition_diodes.tcl``. That hook first put an
``sg13g2_antennanp`` in the row outside each partition input and on each gate
that a partition output drives, then legalized them::

   partition_diodes: 680 diodes at partition inputs, 400 at gates on partition outputs
   [INFO GRT-0012] Found 26 antenna violations.
   [INFO GRT-0302] Inserted 26 jumpers for 22 nets.
   [INFO GRT-0015] Inserted 5 diodes.
   [INFO GRT-0012] Found 0 antenna violations.

The router found no overflow. TopMetal1 carries no signal, since the
partitions block every layer up to it and the strips are reached over
Metal2 to Metal5:

========= ========= ======= =========
Layer     Capacity  Demand  Overflow
========= ========= ======= =========
Metal2    161,828   29.8%   0
Metal3    290,804   29.7%   0
Metal4    403,006   5.6%    0
Metal5    491,368   15.3%   0
TopMetal1 62,100    0.0%    0
========= ========= ======= =========

The wire length is 2.12 m. Timing with one corner per session and
global-route parasitics:

========== ================= ============== ============= ==============
Mode       Setup WNS (slow)  TNS (slow)     Hold WNS (fast) Hold WNS (slow)
========== ================= ============== ============= ==============
``func``   -0.039 ns         -0.178 ns      +0.031 ns     +0.148 ns
``shift``  +26.627 ns        0              +0.031 ns     +0.148 ns
========== ================= ============== ============= ==============

The worst setup path is still ``tm_ready`` into the collector's ``tm_data``
registers (-0.039 ns, from -0.098 ns after the tree), which the flow's repair
in its two-corner session did not reach. Detailed routing was started on this
result, since the miss is small and routed parasitics usually read better
than global-route estimates here.
