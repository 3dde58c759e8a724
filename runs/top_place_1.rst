Top placement with long strip wires
===================================

The first placement of ``tmb_top`` against a placed partition view missed the
slow corner by 4.6 ns. Both runs below use the same RTL, the same partition
views (written from the partition's placed database) and the same floorplan.

The worst paths ran from the sequencer in the north strip to the input stage
and collector lanes, 1.6 mm away or more. The resizer had kept single-drive
gates on those wires, because the library allows a slew of 2.5 ns::

    2    0.086    1.386    1.979    6.519 v _12306_/Y (sg13g2_nand3_1)
    1    0.258    2.391    1.756    9.804 v _13778_/Y (sg13g2_nand2_1)
                                    -4.638   slack (VIOLATED)

``scan_en`` was held constant by case analysis in the flow, so the resizer
left its 3,396 loads on one net (a slew of 128 ns at the clock gates and scan
flops), and no shift path would have had hold repair.

The flow now reads its own constraints, which are the functional ones with
``scan_en`` and ``test_mode`` left free and given an input delay, and with a
slew limit of 0.75 ns. Setup repair runs after the resizer, before detailed
placement. Sign-off still reads the functional and shift constraints
unchanged.

===================================== ================ ================
Figure (func, after placement)        Before           After
===================================== ================ ================
Setup WNS, slow corner                -4.638 ns        +0.015 ns
Setup TNS, slow corner                -451.974 ns      0.000 ns
Hold WNS, fast corner                 0.148 ns         0.121 ns
Slew at the scan enable pins          128 ns           0.63 ns
===================================== ================ ================

The AHB pins were reordered between the two runs. A run with the old order
and the new constraints gave -0.090 ns and a TNS of -0.502 ns, so about 0.1 ns
of the result is placement noise.

Partition views with a clock tree
---------------------------------

The partition was then shortened to 905.28 by 1,462.86 um and reached its
clock tree. The top outline stayed at 3,745.92 by 1,871.10 um, and the strips
grew to 147.42 um (south) and 223.02 um (north). With views written from the
partition's ``4_cts`` database, a session with both corners loaded reported
a fast-corner hold miss of -0.704 ns (TNS -478.8 ns, 1,177 endpoints), all at
registers fed by partition outputs::

    0.000    0.000 ^ u_part0/clk (tmb_part)
   -0.821   -0.821 v u_part0/tmo_data[27] (tmb_part)
                                    -0.704   slack (VIOLATED)

The fast view gives 1.41 ns from ``clk`` to ``tmo_data[27]`` and a clock tree
path of 1.03 to 1.09 ns. OpenSTA took the slow view's clock tree path (2.16 to
2.19 ns) at the fast corner too. The timing report now loads one corner per
session, as sign-off does:

===================================== ================ ================
Figure (func, ``4_cts`` views)        Both corners     One corner each
===================================== ================ ================
Setup WNS, slow corner                +0.294 ns        +0.294 ns
Hold WNS, fast corner                 -0.704 ns        +0.148 ns
Hold TNS, fast corner                 -478.791 ns      0.000 ns
===================================== ================ ================

The flow itself still loads both corners, so hold repair after the clock tree
would see the same false misses.

Clocks are ideal at this stage, so these figures are estimates. Routing, the
clock tree and the antenna cells beside the partition pins were not run.
