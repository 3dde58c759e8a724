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

# Put the root clock gate at the clock pin
# The gate is the one on the clk net that clocks the memories. Left to the placer it drifts up to
# 130 um into the channel, and every gated branch then starts from there.
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set root_gate NULL
foreach iterm [[$block findNet clk] getITerms] {
  set gate [$iterm getInst]
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      set root_gate $gate
    }
  }
}
if {$root_gate eq "NULL"} {
  error "post_global_place: no clock gate on clk drives a memory"
}
set pin_box [$clock_pin getBBox]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$root_gate getMaster] getWidth] / 2}]
$root_gate setLocation $x [[$block getCoreArea] yMin]
puts "post_global_place: root gate [$root_gate getName] at the clock pin"

# Put the gate's enable register beside it
set enable_register NULL
foreach iterm [[[$root_gate findITerm GATE] getNet] getITerms] {
  if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm CLK] ne "NULL"} {
    set enable_register [$iterm getInst]
  }
}
if {$enable_register eq "NULL"} {
  error "post_global_place: the root gate's enable does not come from a register"
}
$enable_register setLocation [expr {$x - round(12 * $dbu)}] [[$block getCoreArea] yMin]
puts "post_global_place: enable register [$enable_register getName] beside the root gate"

# Stitch scan chains by location
source $::env(PROJECT_ROOT)/scripts/scan_stitch.tcl
