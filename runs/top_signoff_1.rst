First sign-off of the routed top
================================

``make top-signoff`` (``signoff run signoff/tmb_top.toml -j 4``) ran on the
first routed top (``base``, ``top_final_1.rst``) for 76 minutes and was then
stopped. The KLayout deck with the extra rules was still running on its first
tiles after 66 minutes and held all four slots, so drc, power, ir, gatesim,
mutants, clocks, sdc, constrained, exceptions, levels, goals, faults and
record never started. The configuration now sets ``extra_rules = false``,
which the kit allows for over 10,000 cells as at a release, and
``patience = 3``.

================ ======= =============================================================
Check            Result  Failing items (figure)
================ ======= =============================================================
lock, design,    PASS
size, bench,
coverage
grid, routing,   PASS    Router rules clean, no open or short, check_antennas clean
antenna,
placement,
macros
parasitics,      PASS
corners
structure        FAIL    ``unread_input``: ``ahb_htrans[0]``
equiv            FAIL    ``outputs``: ``scan_out[16]`` to ``scan_out[18]``; ``registers``:
                         3,390 of 3,393 next states (scan not listed)
crossings        FAIL    ``unlisted/func``: 5,014 crossings between ``hclk`` and ``clk``
                         with no ``[[crossing]]`` entry
electrical       FAIL    ``port_buffers``: ``scan_in[18]``, ``scan_out[18]``
slack            FAIL    ``hold/func`` and ``hold/shift`` at the fast corner: -0.053 ns,
                         ``u_input_stage.ctl_active[0]`` to ``u_part2/ctl_active``,
                         3 endpoints, TNS -0.076 ns
lvs              FAIL    ``gds/macros``: ``tmb_part`` differs from its own GDS file
rtl              FAIL    ``outputs`` 12 of 193, ``registers`` 3,272 of 3,276,
                         ``macros`` 92 of 688 inputs (4,038 s)
================ ======= =============================================================

The lvs item failed because the partition was released again while the check
ran, and the GDS that the top had merged was replaced. Every other layout
check passed.

Later runs with ``--only``, each with its own ``--out``:

==================================== ============ ====================================
Run                                  Result       Note
==================================== ============ ====================================
``hold`` variant, timing checks      slack PASS   42 of 42; electrical still fails
                                                  ``port_buffers``
``hold`` variant, equiv, structure   equiv PASS   scan listed under ``[[inserted]]``
``hold`` variant, structure          PASS         ``ahb_htrans[0]`` listed under
                                                  ``[[allow]]``
``base``, clocks, sdc, constrained,  PASS         levels FAILS: the partition's own
exceptions, levels                                report says FAIL
==================================== ============ ====================================

The ``hold`` timing run read the partition's first routed views. The views
were replaced during the run that followed, and with the new ones the same
layout misses hold at the partition sample inputs by up to -0.27 ns at the
typical corner (79 endpoints), which is why the top was rebuilt
(``top_final_3.rst``).

Not run on any layout of the top: drc, power, ir, gatesim, mutants, goals,
faults and record.

Rebuilt top
-----------

On the rebuilt top (``-D variant=p2``, ``top_final_3.rst``) an ``--only`` run
of the timing, layout, logic and lvs checks gave:

================================================= ======= ===========================
Check                                             Result  Note
================================================= ======= ===========================
slack, clocks, electrical, sdc, constrained,      PASS    every mode and corner, with
exceptions, corners, parasitics                           sign-off's own extraction
placement, macros, grid, routing, antenna          PASS    the abstract is the one the
                                                          layout was made with
equiv, structure                                  PASS
lvs                                               PASS    the merged partition GDS
                                                          equals its own file
================================================= ======= ===========================

Four pending rows (``port_buffers``, ``hold/*``, ``lef/tmb_part``,
``gds/macros``) then had nothing failing under them and were removed.

