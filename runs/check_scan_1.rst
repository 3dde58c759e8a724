Scan shift through every chain
==============================

The chains of the partition and of the top were shifted on their routed
netlists with::

   make check-scan-part
   make check-scan-top

``scripts/check_scan.py`` traces each chain in the netlist from its
``scan_out`` back to its ``scan_in``, through buffers, hold delay cells and
the four partitions' own chains, and compares the counts with the flow's
``scan_chains.txt``. It then builds the netlist in Verilator with cell models
that Yosys writes from the typical Liberty, the clock gate model in
``tb/sg13g2_slgcp_1.sv`` (Liberty gives the gate no function) and empty SRAM
modules, which hold no flop of any chain. With ``scan_en`` and ``test_mode``
at 1 and both resets inactive, ``tb/scan_shift_checker.sv`` drives each chain
with its own xorshift stream at 25 MHz, and each ``scan_out`` must repeat its
``scan_in`` exactly the traced number of cycles later, over the chain length
plus 64 bits. The same stream compared one flop shorter or longer must
mismatch, which shows that the pattern tells positions apart. At the top,
``clk`` and ``hclk`` get the same shift clock, because no chain mixes them.

Results
-------

Both checks passed on the partition's ``6_final.v`` of 12:40 and the top's
``6_final.v`` of 11:42, and the traced lengths agree with both levels'
``scan_chains.txt``. Earlier the same day, while a new ``finish`` of the
partition had removed its ``6_final.v``, the partition check wrote a netlist
from ``6_1_fill.odb`` in a scratch OpenROAD session and passed on it too.

===== ================= ======== =========== ============================
Level Chains            Length   Mismatches  Mismatches as length -1 / +1
===== ================= ======== =========== ============================
part  0 and 2           527      0           266 to 279 / 265 to 278
part  1 and 3           528      0           294 to 306 / 294 to 305
top   0 to 15           527, 528 0           279 to 318
top   16 (core)         854      0           471 / 470
top   17 (core)         2,448    0           1,270 / 1,269
top   18 (AHB, hclk)    91       0           73 / 72
===== ================= ======== =========== ============================

::

   scan_shift: chain 17 length 2448 checked 2512 mismatches 0 (as length-1: 1270, as length+1: 1269)
   check_scan: 19 chains of tmb_top shift through at their traced lengths
   check_scan: PASS

The partition builds and shifts in about 20 s, the top in about 70 s.

Failing inputs
--------------

The clock gate ``_23493_`` of a copy of the partition netlist got its SCE
tied low, as synthesis leaves it, and chain 1 then stopped shifting::

   python3 scripts/check_scan.py part --netlist build/checks/scan/bad/tmb_part_sce_low.v --work build/checks/scan/bad

   scan_shift: chain 1 bit 0 left as 0, sent 1
   scan_shift: chain 1 length 528 checked 592 mismatches 299 (as length-1: 299, as length+1: 299)
   check_scan: SCAN FAIL on 4 chains, see build/checks/scan/bad/part/shift.log

In a copy of the top netlist, the first flop of the AHB chain
(``u_ahb_slave.bridge_wdata[23]``, fed by ``scan_in[18]``) got its SCE tied
low, and chain 18 failed while the other 18 chains passed::

   python3 scripts/check_scan.py top --netlist build/checks/scan_bad_top/tmb_top_sce_low.v --work build/checks/scan_bad_top

   scan_shift: chain 18 bit 1 left as 0, sent 1
   scan_shift: chain 18 length 91 checked 155 mismatches 92 (as length-1: 93, as length+1: 92)
   check_scan: SCAN FAIL on 19 chains, see build/checks/scan_bad_top/top/shift.log

================================= ================ ==================
Netlist                           Failing chains   Verdict
================================= ================ ==================
Partition as routed               none             PASS
Partition, one gate's SCE low     1                FAIL (exit 1)
Top as routed                     none             PASS
Top, one flop's SCE low           18               FAIL (exit 1)
================================= ================ ==================

Not checked
-----------

The capture cycle and the chains' hold timing in silicon are not simulated,
since the cells have no delay. Shift timing is the sign-off timing's shift
mode.
