# Keep-outs around the partitions

source $::env(TOP_FLOW)/partitions.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions [partition_instances]

# Block standard cells over each partition
foreach inst $partitions {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Keep logic out of the channels but leave them to repair buffers
for {set index 0} {$index < 3} {incr index} {
  set west [[lindex $partitions $index] getBBox]
  set east [[lindex $partitions [expr {$index + 1}]] getBBox]
  set channel [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
  $channel setSoft
  puts "keepouts: channel $index is [expr {([$east xMin] - [$west xMax]) / double($dbu)}] um wide"
}
