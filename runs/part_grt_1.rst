Partition global route, first run
=================================

The first global route read the first clock tree, with capacity reserved by
layer (65% on Metal2, 50% on Metal3 and 15% on Metal4 and Metal5) and an
antenna diode beside each of the 170 input pins. It finished without
overflow in 27 seconds::

   Metal2           56716         34486           60.80%             0 /  0 /  0
   Metal3           96873         40522           41.83%             0 /  0 /  0
   Metal4          134712         53753           39.90%             0 /  0 /  0
   Metal5          177642         10061            5.66%             0 /  0 /  0
   Total           465943        138822           29.79%             0 /  0 /  0

Repair on global-route parasitics found no setup violation and added 21 hold
buffers. Antenna repair found 85 violations and cleared them in three rounds
with 103 diodes::

   [INFO GRT-0012] Found 85 antenna violations.
   [INFO GRT-0015] Inserted 100 diodes.
   [INFO GRT-0015] Inserted 3 diodes.
   [INFO ANT-0002] Found 0 net violations.

The flow's worst slack after repair was +0.218 ns for setup and +0.031 ns for
hold. The layer reserve and the input diodes were kept. The run was not
routed in detail, because the clock tree was rebuilt with the read clock
advance.
