Full rebuild and sign-off with the clock-gating revision
========================================================

Commit ``0e94d18`` was cloned into an empty folder and built with ``make
signoff`` (``make -j3`` steps; 8 threads for the partition's flow and
sign-off, 4 for the top's flow, 8 for its sign-off). It rebuilt both levels
with the RTL change of ``rtl_change_2``, the small-buffer trees, the gates
open in reset and the strips' port registers at one arrival.

A first attempt at ``b93e282`` stopped after 10 minutes, at the partition's
global routing, which overflowed once repair aimed 0.3 ns above zero setup.
The flow now limits data slew to 0.75 ns instead (``0e94d18``).

Steps
-----

=========================== ======== ============ ===============================================
Step                        Result   Finished     Notes
=========================== ======== ============ ===============================================
``part-final``              pass     66 min       setup +0.59 ns and hold +0.01 ns before the ECO
``check-utilization``       pass                  53.4% (297,369 um2 of cells) against 54%
``check-scan-part``         pass                  4 chains shift through
``part-views``              pass                  one corner per session
``part-signoff``            FAIL     22 min       27 checks pass; one slew pin, see below
``top-final``               FAIL     44 min       final report stopped on the extracted SPEF
``sky130-sta``              pass                  WNS -0.804 ns (estimate)
``sky130-signoff``          pass                  design, size, bench, coverage, mutants
=========================== ======== ============ ===============================================

The run was stopped after ``top-final`` failed, 118 minutes in. What followed
was run in the same folder, with the repository pulled to the fixes:

* The top's final report read the extracted SPEF and stopped::

     [ERROR STA-1670] .../6_final.spef line 34841, syntax error
     *34827 diode_u_merge\.partial\_77\$_DFFE_PP__D

  A partition output now drives a merge register's D pin directly, since the
  gate took its enable multiplexer, so its antenna diode took the register's
  name. ``partition_diodes.tcl`` now keeps letters, digits and underscores
  only (``36ea25a``). ``flow/tmb_top/rename_diodes.tcl`` gave the 124 diodes
  of the routed database the same names, and ``make top-final`` finished the
  top. It repeated global and detailed routing, because the hold step at the
  partition pins rewrote the tree database, with the same figures at global
  route (setup +0.177 ns slow, hold +0.053 ns fast).
* ``check-xprop`` and ``check-idle-power`` stopped in their RTL builds
  (``Cannot find file containing module: 'sg13g2_dfrbp_1'``). Both now take
  ``tb/sg13g2_dfrbp_1.sv`` (``e50bc19``). ``check-xprop`` then passed.
* ``top-signoff`` and ``check-idle-power`` ran on the finished top.

Partition
---------

Every check passed but one slew pin::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst
     u_banks.g_bank[0].u_ram.u_macro/A_DIN[10] 0.618 ns (at most 0.5952)
   SIGNOFF FAIL tmb_part (not signed off): 27 passed; failed: electrical

Gate simulation passed from three random starts and all ones on both
netlists, so the root gate opened in reset works. The clocks check, which
failed in the trials on the enable register's skew, the command registers'
slew and one tree buffer's fanout of 16, passed. The ECO stage now splits
memory inputs near their limit, and on this routed database the partition
gave SIGNOFF PASS (``part_eco_4``).

Top
---

The top's sign-off (``make top-signoff``, 8 threads) passed 26 checks,
among them gate simulation from three random starts and all ones on both
netlists, DRC, LVS, equivalence, the RTL comparison, crossings, IR drop,
power and electrical (every port buffered, clock-pin slew within 150 ps)::

   fail output_hold/func/fast_1p32V_m40C: -0.026077 ns (at least 0),
     u_collector.g_lane[0].u_lane.entry[57]$_DFFE_PP_/Q to scan_out[17]; 1 of 193 endpoints miss
   fail port_skew/func/slow_1p08V_125C/clk: 0.55699 ns (at most 0.5),
     u_collector.g_lane[0].u_lane.entry[57]$_DFFE_PP_/CLK at 2.831, mean 3.388; 1 of 540 port registers over
   fail tmb_part: build/signoff/tmb_part/report.json says FAIL
   SIGNOFF FAIL tmb_top (not signed off): 26 passed; failed: slack, clocks, levels

Both timing misses are one register, the end of scan chain 17, which sits
behind the collector's block gate and a synthesized gate and is clocked
0.56 ns ahead of the mean of the port registers. The strip balancing evens
the means of the two strips but does not look at single registers. Setup at
the slow corner is +0.053 ns. ``levels`` reads the partition's result of this
run, taken before its ECO.

Before and after
----------------

================================== ==================== ====================
Figure                             make_signoff_1       make_signoff_2
================================== ==================== ====================
Partition setup, slow              +0.575 ns            +0.397 ns (+0.434 ns after ``part_eco_4``)
Partition hold, fast               +0.050 ns            +0.080 ns
Partition cell area                317,175 um2          298,770 um2
Partition utilization              56.6%                53.4%
Partition power, workload          9.79 mW              6.40 mW
Partition gate simulation          pass                 pass
Top setup, slow                    +0.225 ns            +0.053 ns
Top hold, fast                     +0.068 ns            -0.026 ns (one output)
Top gate simulation                FAIL (random start)  pass
Top clock-pin slew, typical        305 ps (``hclk``)    within 150 ps
Top port skew, ``clk``             0.471 ns             0.557 ns (one register)
Idle power against full load       47.2% (estimate)     12.4% (estimate)
================================== ==================== ====================

Idle power
----------

``make check-idle-power`` ran on the final netlists with their parasitics
once the top's sign-off had finished (its first start read the SPEF of the
stopped run)::

   check_power: idle: standard cells 7.448 mW (sequential 0.502, combinational 0.155, clock 6.792), memories 0.006 mW
   check_power: sound: standard cells 7.693 mW (sequential 0.647, combinational 0.166, clock 6.880), memories 0.006 mW
   check_power: full: standard cells 60.295 mW (sequential 26.999, combinational 9.523, clock 23.776), memories 10.972 mW
   check_power: idle / full = 12.4% (limit 15%) ok
   check_power: sound / full = 12.8% (limit 15%) ok

============================ =================== ===================
Part (typical corner)        check_idle_power_2  make_signoff_2
============================ =================== ===================
IDLE, standard cells         51.2 mW             7.45 mW
SOUND without traffic        51.2 mW             7.69 mW
Full load, standard cells    108.3 mW            60.3 mW
Clock power in IDLE          most of the 51.2    6.79 mW
Ratio, IDLE and SOUND        47.2%, 47.3%        12.4%, 12.8%
============================ =================== ===================

The figures rest on the typical corner and on activity that is partly
propagated, so they are estimates. Full load fell too, because the collector,
merge and register file are now closed for much of the workload, which leaves
the ratio 2.2 points under its limit.

Flat timing
-----------

``make check-flat-timing`` on both levels' sign-off exports (the partition
before its ECO) passed at every corner and mode. Register to register, setup
is +0.053 ns at the slow corner and hold +0.043 ns (+0.052 ns at the fast
corner). Paths from and to the top's ports are printed but not judged there,
since the top's own sign-off judges them.

Hand-off views
--------------

``make handoff`` wrote the 21 views with their manifest from this run's
databases, and ``make check-handoff`` passed: both levels timed from the
views alone gave the sign-off slacks, KLayout found the four partitions and
20 memories in the merged top GDS, and the count failed as it must on the GDS
with one partition removed. These are the views of a top that is not signed
off.

Not run in this record: the sky130 layout checks, which the reference does
not have.
