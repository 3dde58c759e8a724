# Partition placement

source $::env(TOP_FLOORPLAN)
source $::env(TOP_FLOW)/partitions.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place the four partitions west to east in index order
set index 0
foreach inst [partition_instances] {
  lassign $::floorplan(part$index) x y
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts "place_partitions: [$inst getName] at $x $y"
  incr index
}
