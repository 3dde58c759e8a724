# Clock split by strip

# Give the south and north strips a clock net each before the tree is built.
# As one net, the tree branched over the partitions, and its leaves in the
# strips were 1.5 ns apart at the slow corner.
source $::env(TOP_FLOW)/partitions.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set parts [partition_instances]
set bottom [[[lindex $parts 0] getBBox] yMin]
set top [[[lindex $parts 0] getBBox] yMax]
set core [$block getCoreArea]

# Sort the loads of the clock port, partitions with the south strip
set clock [[$block findBTerm clk] getNet]
set loads(south) {}
set loads(north) {}
foreach iterm [$clock getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [[$inst getBBox] yMin] < $bottom} {
    lappend loads(south) $iterm
  } else {
    lappend loads(north) $iterm
  }
}

# Drive each strip from a buffer in its middle, straight above the clock port
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set strip_middle(south) [expr {([$core yMin] + $bottom) / 2}]
set strip_middle(north) [expr {($top + [$core yMax]) / 2}]
foreach strip {south north} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_$strip]
  set net [odb::dbNet_create $block clk_$strip]
  $net setSigType CLOCK
  foreach iterm $loads($strip) {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $clock
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $strip_middle($strip)
  $buffer setPlacementStatus PLACED
  puts "clock_split: [llength $loads($strip)] loads on clk_$strip"
}
detailed_placement
