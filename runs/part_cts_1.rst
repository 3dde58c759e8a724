Partition clock tree, first run
===============================

The first tree was built on the placed partition with the root gate moved to
the clock pin, leaf clusters of 8 and a buffer every 100 um. The tree builder
found 47 clock nets (the port, the root gate's output and the outputs of the
synthesized gates) and split the upper two into a register tree and a macro
tree, the macros being the memories and the gates::

   [INFO CTS-0011]  Clock net "gclk" for macros has 38 sinks.
   [INFO CTS-0011]  Clock net "gclk_regs" for registers has 862 sinks.
   [INFO CTS-0102]  Path depth 9 - 10
   [INFO RSZ-0032] Inserted 217 hold buffers.

The memories' clock pins were balanced against the registers with chains of
five to ten ``sg13g2_buf_16`` delay buffers. That left three of the four
banks' read clocks (``B_CLK``) 0.03 to 0.09 ns after their earliest capture
register at the slow corner, where the read path needs them ahead. The read
path kept 0.97 ns of slack, and the worst path was the accumulate loop's
write data into bank 1 (``A_DIN[25]``, +0.87 ns).

The fix is in ``post_cts.tcl``. Each read clock pin moves up its own delay
chain until it is 0.3 ns ahead of the earliest capture register, and delay
buffers left without a load are removed. The write clocks stay put, since
they close the next tightest path. The second run has the figures.

========== ============ =========== ============ ===========
Corner     Setup WNS    Setup TNS   Hold WNS     Hold TNS
========== ============ =========== ============ ===========
slow       +0.870 ns    0           +0.046 ns    0
fast       +2.466 ns    0           +0.032 ns    0
========== ============ =========== ============ ===========

Skew at the flops was 0.352 ns (slow), 0.356 ns (typical) and 0.339 ns
(fast), with a mean insertion delay of 2.580, 1.740 and 1.260 ns. Slack is
from placement parasitics. This run was not carried past global routing.
