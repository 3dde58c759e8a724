# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend flops [list [$inst getName] $x $y $inst]
}

# Count chains from the scan inputs
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0 || [llength $flops] < $chains} {
  error "scan_stitch: [llength $flops] scan flops for $chains chains"
}

# Split into vertical stripes of equal count
# Each chain then runs from its scan_in on the south edge to its scan_out on the north edge.
set by_x [lsort -real -index 1 $flops]
set total [llength $by_x]
set groups {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  lappend groups [lrange $by_x $first $last]
}

# Order each stripe in a serpentine of bands from south to north
set band 20.0
proc serpentine {group band} {
  set keyed {}
  foreach flop $group {
    lassign $flop name x y
    set row [expr {int(floor($y / $band))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# End no chain on a synchronizer's first stage
# Its output would reach scan_out as an unsynchronized crossing.
proc first_stage {flop} {
  return [string match "*stage1*" [lindex $flop 0]]
}

# Net on a pin, made if the pin is open
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Drop a net that only a tie cell still drives
proc drop_tie_net {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    return
  }
  set tie [[lindex [$net getITerms] 0] getInst]
  if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Stitch
set listing {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set ordered [serpentine [lindex $groups $chain] $band]
  if {[first_stage [lindex $ordered end]] && [llength $ordered] > 1} {
    set ordered [linsert [lrange $ordered 0 end-2] end [lindex $ordered end] [lindex $ordered end-1]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set length 0
  foreach flop $ordered {
    set inst [lindex $flop 3]
    set scd [$inst findITerm SCD]
    set old [$scd getNet]
    if {$old ne "NULL"} {
      $scd disconnect
      drop_tie_net $old
    }
    $scd connect $previous
    set previous [pin_net [$inst findITerm Q] "[$inst getName]_scan_q"]
    lappend listing "$chain $length [$inst getName]"
    incr length
  }

  # Drive the scan output through a port buffer
  # Every switching port needs a buffer, and placement buffers no output that a tie cell holds.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    drop_tie_net $old
  }
  set port_net [odb::dbNet_create $block "scan_out_$chain"]
  $scan_out connect $port_net
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "scan_out_buffer_$chain"]
  [$port_buffer findITerm A] connect $previous
  [$port_buffer findITerm X] connect $port_net
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $port_buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
    [expr {[$core yMax] - [[$port_buffer getMaster] getHeight]}]
  $port_buffer setPlacementStatus PLACED
  puts "scan_stitch: chain $chain has $length flops, from [lindex $ordered 0 0] to [lindex $ordered end 0]"
}

# Write the chain order for the shift simulation
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain position instance"
puts $report [join $listing "\n"]
close $report
