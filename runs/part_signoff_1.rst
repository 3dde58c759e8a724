Partition sign-off of the first layout
======================================

The first routed layout (records part_route_1) was judged with
``signoff run signoff/tmb_part.toml -j 3 --only timing,routing,drc,lvs,power,ir``
into ``build/part/signoff_route1``. The run took 21.5 minutes, of which DRC
took 21. The verdict was ``SIGNOFF FAIL`` on three checks::

   FAIL  electrical   12 of 19 items passed, 213 s
   FAIL  slack        36 of 42 items passed, 214 s
   FAIL  clocks       8 of 10 items passed, 683 s

============================= ============ ============ ============
Figure                        slow         typical      fast
============================= ============ ============ ============
Setup slack, ``func``         +0.889 ns    +1.851 ns    +2.389 ns
Hold slack, ``func``          -0.067 ns    -0.056 ns    -0.051 ns
Hold slack, ``shift``         -0.066 ns    -0.056 ns    -0.051 ns
Mean clock arrival            2.442 ns     1.560 ns     1.064 ns
============================= ============ ============ ============

Every hold miss is a bank's write data, worst ``u_sample_pipe.write_power[19]``
to bank 3 ``A_DIN[19]``, with 44 of 4,524 endpoints missing at the fast
corner. Clock skew was 0.361 ns. The electrical misses were one net at
333.8 fF (``u_banks.bank_data[54]``, limit 300 fF), four pins at 2.758 ns of
slew (``u_transpose.drain_block[5]``, limit 2.507 ns) and the four
``scan_out`` ports, which the chains reached with no buffer. The clock
check failed on 250.9 ps of slew at ``active_q`` (limit 150 ps at the
typical corner).

Routing, LVS, DRC (main rules, no density), power and drop passed. The
router's checker found no marker, the GDS matched the database, power was
8.94 mW on the workload (4.93 mW of it in the clock) and the static drop was
0.87 mV (0.07%). The fixes are in the third and fourth flow runs: a hold
margin of 0.15 ns, a second repair after antenna repair, the scan outputs
through their port buffers and the root gate's enable register clocked
beside the gate.
