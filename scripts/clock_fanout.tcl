# Clock buffer fanout split

# Copy each tree buffer that drives more than eight loads
# The tree builder lets the root buffer of a small gated tree drive up to 16
# cluster buffers, over the kit's fanout limit of 8. Each copy is driven from
# the same net and takes the loads nearest to it in x.
set block [ord::get_db_block]
set limit 8
set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [$inst findITerm X] eq "NULL"} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= $limit} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {int(ceil([llength $loads] / double($limit)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  set input [[$inst findITerm A] getNet]
  for {set group 1} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set name [$inst getName]_split$group
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm X] connect $net
    set xs 0
    set ys 0
    foreach member $members {
      lassign $member x y iterm
      $iterm disconnect
      $iterm connect $net
      incr xs $x
      incr ys $y
    }
    $copy setLocation [expr {$xs / [llength $members]}] [expr {$ys / [llength $members]}]
    $copy setPlacementStatus PLACED
  }
  incr split
}
puts "clock_fanout: $split tree buffers split to at most $limit loads each"
