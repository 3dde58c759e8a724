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

# Sort the loads of the clock port by strip
# The partitions leave the clock net here, so that the tree builder balances
# the strips and their gated branches without them. post_cts.tcl feeds them
# from a trunk of their own.
set clock [[$block findBTerm clk] getNet]
set loads(south) {}
set loads(north) {}
foreach iterm [$clock getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    $iterm disconnect
  } elseif {[[$inst getBBox] yMin] < $bottom} {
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

# Move each clock gate to the middle of its registers
# The gate cell is weak, and the placer keeps it near its enable logic. Left
# there, it drove up to 1.1 mm of wire to the root of its own tree, with 1 ns
# of slew at the slow corner.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    continue
  }
  set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
  set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
  $inst setLocation $x $y
  incr moved
}
puts "clock_split: $moved clock gates moved to the middle of their registers"
detailed_placement
