# After global placement

# Pull each macro's tie cells to its pins
# The placer leaves them in the channel's middle, up to 250 um away, and their nets then crowd the
# macro edges. Each one moves to the halo's edge beside its pin, and detailed placement legalizes it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(($::env(PART_MACRO_HALO) + 1.0) * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm L_HI]
  if {$output eq "NULL"} {
    set output [$inst findITerm L_LO]
  }
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    continue
  }
  set load [lindex [lsearch -all -inline -not -exact [$net getITerms] $output] 0]
  set macro [$load getInst]
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set pin [$load getBBox]
  set box [$macro getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - $reach - [[$inst getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $reach}]
  }
  $inst setLocation $x $y
  incr moved
}
puts "post_global_place: $moved tie cells moved to their macro pins"

# Pull each read-data register to its DOUT pin
# The read path from the memory clock binds, so the capture register sits beside the pin, one row
# further out than the ties.
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads [lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm]
    if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL" || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      continue
    }
    set flop [[lindex $loads 0] getInst]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$x - [$box xMin] < [$box xMax] - $x} {
      set x [expr {[$box xMin] - $reach - round(4 * $dbu) - [[$flop getMaster] getWidth]}]
    } else {
      set x [expr {[$box xMax] + $reach + round(4 * $dbu)}]
    }
    $flop setLocation $x $y
    incr moved
  }
}
puts "post_global_place: $moved read-data registers moved to their DOUT pins"

# Stitch scan chains by location
source $::env(PROJECT_ROOT)/scripts/scan_stitch.tcl
