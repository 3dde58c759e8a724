Partition sign-off of the layout with buffered scan outputs
===========================================================

The previous full run (part_signoff_2) failed ``electrical:port_buffers``,
because three ``scan_out`` ports were driven straight from their last scan
flop. ``scripts/scan_stitch.tcl`` now puts an ``sg13g2_buf_4`` at every
``scan_out``. The partition was rebuilt from global placement with the
committed flow as the variant ``rev2`` (``make part-final PART_VARIANT=rev2``,
53 minutes on 8 threads) and judged with
``signoff run signoff/tmb_part.toml -j 6 -D variant=rev2 --record``, which
took 36 minutes, 20 of them in DRC.

The verdict was ``SIGNOFF FAIL`` with 27 checks passed, DRC and LVS among
them, and ``port_buffers`` now clean::

   FAIL  electrical   13 of 20 items passed, 240 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_banks.g_bank[1].u_ram.u_macro/A_DIN[20] 0.6649 ns (at most 0.5952)
   FAIL  slack        40 of 42 items passed, 242 s
           fail hold/func/fast_1p32V_m40C: -0.019005 ns (at least 0), u_banks.bank_data[41]$_DFF_P_/Q to u_config.notch_last[29]$_DFFE_PN0P_/SCD

The ``record`` check failed only because its pending row was still there;
the figures are now in ``runs/signoff.csv``.

============================= ================== ==================
Figure                        part_signoff_2     part_signoff_3
============================= ================== ==================
Setup slack (worst)           +0.496 ns          +0.581 ns
Hold slack (worst, fast)      +0.003 ns          -0.019 ns
Slew misses                   4 pins             1 pin
Unbuffered ports              3                  0
Cell area                     316,361 um2        316,391 um2
Power on the workload         9.78 mW            9.78 mW
============================= ================== ==================

Both misses are single nets that the rebuilt placement moved. The hold miss
is a scan path from a bank's read-data register into the ungated
configuration registers, the same family that the hold ECO repaired in the
first layout, and the slew miss is one bank write-data net. Both are left for
an ECO on this database. The top was not rebuilt on this release, so its
views and GDS still come from part_signoff_2's layout.
