Partition ECO with memory inputs split near their slew limit
=============================================================

The partition of ``make_signoff_2`` passed every sign-off check but one slew
pin at the slow corner::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst
     u_banks.g_bank[0].u_ram.u_macro/A_DIN[10] 0.618 ns (at most 0.5952)

The ECO stage (``flow/tmb_part/eco_hold.tcl``) splits the slew violators of
its own extraction, and that extraction read the pin at 0.557 ns, under the
limit. Sign-off reads memory inputs about 11% slower at the slow corner. The
stage now also splits every memory input whose slew exceeds
``PART_ECO_MACRO_SLEW`` (0.53 ns). The routed database of ``make_signoff_2``
(its results up to ``5_3_fillcell.odb``, copied to the variant ``eco5``) was
taken through the stage again with ``make part-final PART_VARIANT=eco5`` on
the flow's 8 threads::

   eco_hold: slew at u_banks.g_bank[1].u_ram.u_macro/A_DIN[14], buffer at (353.694, 775.045) for 2 loads
   eco_hold: slew at u_banks.g_bank[0].u_ram.u_macro/A_DIN[10], buffer at (368.094, 275.055) for 1 loads
   eco_hold: 39 cells added, 19444 nets to route

The full sign-off run (``signoff run signoff/tmb_part.toml -D variant=eco5 -j 8
--record``, 26 minutes on a loaded machine) passed every check::

   SIGNOFF PASS tmb_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

======================== ================ =================
Figure                   make_signoff_2   eco5
======================== ================ =================
A_DIN[10] slew, slow     0.618 ns         within its limit
Setup slack, slow        +0.397 ns        +0.434 ns
Hold slack, fast         +0.080 ns        +0.077 ns
Cell area                298,770 um2      298,790 um2
Power on the workload    6.40 mW          6.40 mW
======================== ================ =================

The stage is part of the committed flow, so the next ``make signoff`` makes
this split in its own run. The top of ``make_signoff_2`` was merged with the
partition before this stage, so its ``levels`` check still reads the earlier
partition result.
