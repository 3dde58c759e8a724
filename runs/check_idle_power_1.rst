Idle power against full load
============================

The standard-cell power of the routed top with its four partitions was
computed from the testbench's own activity at the typical corner::

   make check-idle-power

``scripts/check_power.py`` builds ``tb/tmb_power_tb.sv``, which instantiates
the unchanged testbench and dumps the design's activity over one window, twice
in Verilator. The RTL build places the windows. The netlist build (both final
netlists, cell models that Yosys writes from the typical Liberty, the kit's
SRAM models) writes a SAIF file for each window and must print the same
phase lines and cycle counts as the RTL up to the window's end. OpenSTA then
reads both netlists, both SPEFs (the partition's four times), the functional
SDC and the SAIF, and reports power. Standard-cell power is the total less the
memories.

======== ================== ==================================================
Window   Run                Span
======== ================== ==================================================
idle     ``+test=idle``     IDLE with zero crossings running, from 200 cycles
                            after the phase begins to 200 cycles before
                            CTRL.start
sound    ``+test=idle``     SOUND with no beats, 200 to 19,800 cycles after
                            CTRL.start
full     ``+test=workload`` first frame, from 200 cycles after the first
                            symbol to the end of the 24th
======== ================== ==================================================

Verilator 5.046 stops with an internal error (``V3Localize``, ``AstVarRef not
under function`` at the bench's ``drive_plan()`` call) when it traces the
bench beside a netlist, so tracing is switched off for ``tb/`` by a
configuration file. ``--trace-underscore`` is needed because most netlist nets
are named ``_NNNNN_``, and the script rewrites each SAIF's DURATION and T0 to
the window, since Verilator counts toggles from ``$dumpvars`` on but books the
whole run as the duration. The netlist model takes about 15 minutes to build
on 3 cores. Each window then runs in under a minute.

Result
------

The check fails. The run used the top's ``6_final`` of 11:42 with the flow's
SPEF and the partition's sign-off export of 12:43 with its typical SPEF. The
netlist runs printed the same phase lines and cycle counts as the RTL runs.
OpenSTA annotated 241,188 of 314,405 pins from the SAIF.

======= ================ ============= ============= ============ =========
Window  Standard cells   Sequential    Combinational Clock        Ratio
======= ================ ============= ============= ============ =========
full    153.099 mW       60.491 mW     36.735 mW     55.875 mW
idle    99.489 mW        40.103 mW     28.836 mW     30.550 mW    65.0%
sound   99.489 mW        40.102 mW     28.836 mW     30.550 mW    65.0%
======= ================ ============= ============= ============ =========

The memories drew 10.972 mW at full load and 0.006 mW in both idle windows.

::

   check_power: idle / full = 65.0% (limit 15%) over
   check_power: sound / full = 65.0% (limit 15%) over
   check_power: FAIL

Before the duration and underscore fixes the same check read 84.6% with only
96,624 pins annotated, which shows how much the figure depends on the
annotation.

Gating is seen by the power report. A register behind a gate in
``u_part0`` (``u_transpose.buffer[0]``) draws no internal power in the idle
window, where its gated clock net shows no toggles in the SAIF. The idle power
therefore comes from logic that stays clocked, such as the top's own
registers, the partitions' ungated registers and the clock trunks. Which of
these carries it was not broken down. 73,217 pins still take propagated
activity, so the ratio is an estimate until ``report_activity_annotation
-report_unannotated`` shows that they do not matter.

Failing input
-------------

The check failed on the current layout, as above (exit 1). No separate bad
input was run.
