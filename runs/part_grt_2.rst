Partition global route, second run
==================================

The second global route read the tree with the read clock advance. It again
finished without overflow, at 29.8% of the tracks (60.6% on Metal2, 5.6% on
Metal5). Repair on global-route parasitics first saw one setup miss, on the
accumulate loop's write data into bank 1, which one buffer cleared::

   0* | ... |   -0.021 | ... | u_banks.g_bank\[1\].u_ram.u_macro/A_DIN[17]
   final | ... |    0.314 | ... | u_banks.g_bank\[1\].u_ram.u_macro/A_DIN[17]
   [INFO RSZ-0032] Inserted 10 hold buffers.

``make part-report PART_STAGE=5_1_grt`` on the result, with global-route
parasitics:

========== ============ =========== ============ ===========
Corner     Setup WNS    Setup TNS   Hold WNS     Hold TNS
========== ============ =========== ============ ===========
slow       +0.221 ns    0           +0.053 ns    0
fast       +2.140 ns    0           +0.033 ns    0
========== ============ =========== ============ ===========

The worst path runs from ``u_sample_pipe.write_slot[2]`` through the add and
saturate to ``A_DIN[25]`` of bank 1, the upper bank of the west column. Antenna repair left no violation with 101
diodes. With no overflow and timing met at both corners, detailed routing was
started from this result.
