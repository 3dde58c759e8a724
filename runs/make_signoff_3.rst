Full rebuild and sign-off with the port-register clock cell
===========================================================

Commit ``58a63d0`` was cloned into an empty folder and built with ``make
signoff`` (``make -j3`` steps; 8 threads for the partition's flow and
sign-off, 4 for the top's flow, 8 for its sign-off). Against
``make_signoff_2`` it carries the partition ECO's split of memory inputs
above 0.53 ns (``part_eco_4``), plain diode names at the top, the flip-flop
model for the four-state and power builds, the port-register clock cell and
the removal of the flow's hold exception (``top_cts_4``), and an idle-power
check that waits for both sign-offs.

The run went through in one piece, 2 h 40 min, with no step repeated and
nothing changed in the folder. It failed only on the top's sign-off verdict,
as explained below.

Steps
-----

=========================== ======== ========== ==============================================
Step                        Result   Took       Notes
=========================== ======== ========== ==============================================
``part-final``              pass     60 min     ECO split 13 nets, the two memory inputs among them
``check-utilization``       pass                53.4% (297,393 um2 of cells) against 54%
``check-scan-part``         pass                4 chains shift through
``part-views``              pass                one corner per session
``part-signoff``            pass     22 min     SIGNOFF PASS, 28 checks
``top-final``               pass     49 min     detailed route 0 violations
``top-checks``              pass                TM2.bR and channels, each seen failing on a bad input
``check-scan-top``          pass                19 chains shift through at their traced lengths
``check-xprop``             pass                no unknown control output after reset
``top-signoff``             FAIL     25 min     only the three stale pending rows, see below
``check-flat-timing``       pass                every mode and corner
``handoff``                 pass
``check-handoff``           pass
``check-idle-power``        pass     26 min     12.0% in IDLE, 12.4% in SOUND (estimate)
``sky130-sta``              pass                WNS -0.804 ns (estimate)
``sky130-signoff``          pass                design, size, bench, coverage, mutants
=========================== ======== ========== ==============================================

Partition
---------

The ECO stage read the same nets as on the routed database of
``make_signoff_2`` and gave the same figures as ``part_eco_4``::

   eco_hold: slew at u_banks.g_bank[0].u_ram.u_macro/A_DIN[10], buffer at (368.094, 275.055) for 1 loads
   eco_hold: 39 cells added, 19444 nets to route
   SIGNOFF PASS tmb_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the project's own folder,
where the locked files cannot be reached. It passed in ``part_eco_4``.

Top
---

Every check of the design passed. The three failures are the pending rows of
``make_signoff_2``, which sign-off refuses once nothing fails under them::

   fail pending/output_hold/*: nothing fails under the pending row tmb_top:slack:output_hold/*: remove the row
   fail pending/port_skew/*: nothing fails under the pending row tmb_top:clocks:port_skew/*: remove the row
   fail pending/tmb_part: nothing fails under the pending row tmb_top:levels:tmb_part: remove the row
   SIGNOFF FAIL tmb_top (not signed off): 26 passed; failed: slack, clocks, levels

The rows were removed in ``415d967``. The chain-end register that they named
did not come out early on this run's tree: the top's synthesis read the
partition views of this run, and its placement and tree differ from
``make_signoff_2``. The port-register step found none ahead of the mean::

   partition_clock: 3 strip delay buffers, 397 port registers at 4.159 ns south and 145 at 4.090 ns north (slow)
   port_register_clock: 537 port registers, mean 4.148 ns, 0 early and 1 late by more than 0.30 ns (slow)

At sign-off the widest port register is ``u_sequencer.state[2]``, 0.429 ns
behind the mean at the slow corner (limit 0.5 ns). The worst output hold is
``tm_data[112]`` at +0.111 ns (fast), and the worst hold of all is +0.045 ns,
``u_merge.distance[74]`` into ``u_regfile.bridge_rdata[14]``.

The flow's own final report had read the output hold at +0.015 ns, because it
read the constraints before the extracted wires, so that its port budgets
referred to another register than sign-off's. A session that read the
wires first, with the fast extraction at sign-off's 0.88 of the capacitance,
gave +0.045 ns and +0.111 ns, as sign-off did. The stage reports now read the
wires first (``415d967``).

Before and after
----------------

================================== ==================== ====================
Figure                             make_signoff_2       make_signoff_3
================================== ==================== ====================
Partition verdict                  FAIL (one slew pin)  SIGNOFF PASS
Partition setup, slow              +0.397 ns            +0.434 ns
Partition hold, fast               +0.080 ns            +0.077 ns
Partition cell area                298,770 um2          298,792 um2
Partition power, workload          6.40 mW              6.40 mW
Top setup, slow                    +0.053 ns            +0.390 ns
Top hold, fast                     -0.026 ns (output)   +0.045 ns
Top output hold, fast              -0.026 ns            +0.111 ns
Top port skew, ``clk``, slow       0.557 ns             0.429 ns
Top clock-pin slew, typical        114 ps               104 ps
Top power, workload                33.6 mW              33.2 mW
Top IR drop                        1.01 mV (0.08%)      1.08 mV (0.09%)
Top die area (goal 7,020,000)      7,008,991 um2        7,008,991 um2
Flat timing, setup / hold          +0.053 / +0.043 ns   +0.390 / +0.045 ns
Idle power, IDLE and SOUND         12.4%, 12.8%         12.0%, 12.4% (estimate)
================================== ==================== ====================

Idle power
----------

The check waited for both sign-offs and read their netlists and typical
extraction::

   check_power: idle: standard cells 7.184 mW (sequential 0.503, combinational 0.154, clock 6.528), memories 0.006 mW
   check_power: sound: standard cells 7.430 mW (sequential 0.648, combinational 0.164, clock 6.619), memories 0.006 mW
   check_power: full: standard cells 59.744 mW (sequential 27.000, combinational 9.233, clock 23.514), memories 10.972 mW
   check_power: idle / full = 12.0% (limit 15%) ok
   check_power: sound / full = 12.4% (limit 15%) ok

The figures rest on the typical corner and on activity that is partly
propagated, so they are estimates (12.4% and 12.8% in ``make_signoff_2``).

Hold margins
------------

The margins were kept as ``hold_margins_1`` decided. The top's hold exception
from the partitions is gone. In that record the paths from the partitions
gained hold from global route to extraction (+0.058 ns at worst), and none of
the worst hold paths at this sign-off starts in a partition.

Not done
--------

The top's sign-off did not pass in this run, only because of the pending
rows. The release run repeats the whole build from a clean checkout with the
rows removed. The hand-off views of this run were written and checked, but
come from a top that this run did not sign off.
