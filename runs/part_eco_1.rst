Partition hold repair on the extracted layout
=============================================

``eco_hold.tcl`` runs in the final stage on the routed layout of the fifth
run. It extracts the layout with the flow's RC rules, repairs hold at both
corners to a margin of 0.05 ns, legalizes only the new cells and routes
again. On the extracted layout it found 24 endpoints under the margin and
added 19 hold buffers::

   worst slack min -0.16
   worst slack max 0.40
   [INFO RSZ-0046] Found 24 endpoints with hold violations.
   final |       0 |      19 |            0 |    +0.0% |   0.053 |   0.000 | u_config.thresholds[21]$_DFFE_PN0P_/SCD

Three attempts failed before the routing step worked:

- Rerouting only the changed nets stopped the router at once. It cannot
  read back its own non-orthogonal access jogs at macro and port pins::

     [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(237.4, 30.4) end=(238.56, 33.18), layer Metal3 on net net89

- Rerouting the changed nets and all 1,755 nets on macro and port pins did
  not converge (144,838 violations after the first pass, against 5,400 for a
  route from scratch), and was stopped.

- Removing every signal wire and routing the updated guides again converged
  like the stock route (5,538 violations after the first pass, none after
  the fifth). The stage then stopped at the fill step, because the final
  stage clears ``FILL_CELLS``::

     Error: density_fill.tcl, 18 can't read "::env(FILL_CELLS)": no such variable

  The fill list now comes from ``PART_FILL_CELLS``.

With the fill list fixed, the stage ran in 18.4 minutes, 17 of them in the
hook. The full route took five passes, antenna repair added 4 diodes on one
net, and the second route ended clean::

   eco_hold: 24 cells added, 19249 nets to route
   [INFO DRT-0199]   Number of violations = 5538.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0015] Inserted 4 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 55403 filler instances.

``make part-report PART_STAGE=6_final``, nominal RC at both corners:

========== =============== =============== =============== ===============
Corner     Setup, before   Setup, after    Hold, before    Hold, after
========== =============== =============== =============== ===============
slow       +0.397 ns       +0.458 ns       -0.158 ns       +0.126 ns
fast       +2.372 ns       +2.360 ns       -0.079 ns       +0.044 ns
========== =============== =============== =============== ===============

The standard-cell area is 316,361 um2 in 19,326 cells (56.8% of the core
outside the macros). ``make part-clock`` on the result:

========== ============ ============ ============ ============
Corner     Flop skew    Flop mean    Memory min   Memory max
========== ============ ============ ============ ============
slow       0.727 ns     3.032 ns     2.506 ns     3.068 ns
typical    0.431 ns     1.988 ns     1.661 ns     2.010 ns
fast       0.309 ns     1.390 ns     1.166 ns     1.404 ns
========== ============ ============ ============ ============

The latest flop at every corner is ``active_q``, behind its own clock buffer
at the end of a 845 um wire (3.534 ns at the slow corner, 0.50 ns after the
mean). The full route means that the ECO's wires are not those of the fifth
run, so every layout check was run again on this result.
