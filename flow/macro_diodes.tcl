# Antenna diodes at hardened blocks
#
# The kit's antenna rule counts the metal and gates inside a hardened block (the memories in the
# partition, the partitions at the top), which check_antennas does not see: a memory's own input
# wire takes up to 41% of the rule's limit (ANTENNAMAXAREACAR 82 of 200), and the partition's
# abstract carries no antenna areas at all. A driver or diode protects a gate only from the
# metal layer that joins it, so the diode has to sit next to the pin, where the router joins it on
# the lowest layers.
#
# macro_diodes puts a diode beside every input of a block and beside every gate that a block's
# output drives, unless the net already has one within diode_reach_um of that pin. Both levels
# call it again after their ECO edits, since a buffer that takes a pin's load makes a new net.
# Legalization is left to the caller.
#
# Inputs tied to a constant get no diode: the floorplan gives each its own tie cell, placed near
# the pin (at most 73 um away in the partition), whose output diffusion protects the gate as a
# diode does, and whose short wire cannot reach the limit before joining it (73 um of 0.2 um
# wire over a memory pin's 0.2 um2 of gate is a ratio of 73, plus the memory's 82).
#
# The reach covers legalization, which moved crowded diodes up to 50 um from their pins.

set ::diode_reach_um 100.0

proc diode_name {prefix inst_name pin_name} {
  set block [ord::get_db_block]
  # Letters, digits and underscores only, since an escaped name in the SPEF stopped a report
  regsub -all {[^A-Za-z0-9_]} [string map {[ _ ] {}} "${prefix}_${inst_name}_${pin_name}"] _ name
  set base $name
  set n 1
  while {[$block findInst $name] ne "NULL"} {
    set name "${base}_$n"
    incr n
  }
  return $name
}

# Centre of a terminal's shapes, or of the instance if the terminal has none
proc diode_term_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# True if an antenna cell on the net lies within reach of (x, y)
proc diode_near {net x y} {
  set block [ord::get_db_block]
  set reach [expr {$::diode_reach_um * [$block getDbUnitsPerMicron]}]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] ne "CORE_ANTENNACELL"} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$dx + $dy <= $reach} {
      return 1
    }
  }
  return 0
}

# True if a tie cell drives the net: a cell whose only signal terminal is its output
proc diode_tied {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {![$master isBlock] && $signals == 1} {
      return 1
    }
  }
  return 0
}

proc diode_add {prefix inst_name pin_name net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set diode [odb::dbInst_create $block $master [diode_name $prefix $inst_name $pin_name]]
  [$diode findITerm A] connect $net
  # Keep the cell inside the core; legalization moves it to the nearest free site
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $diode setLocation [expr {int($x)}] [expr {int($y)}]
  $diode setPlacementStatus PLACED
}

# gap_um: the space kept clear around each block (its halo), outside which a pin's diode goes
proc macro_diodes {prefix gap_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$master getWidth]
  set height [$master getHeight]
  set gap [expr {round(($gap_um + 0.5) * $dbu)}]
  set inputs 0
  set gates 0
  set present 0
  set tied 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT"} {
        if {[diode_tied $net]} {
          incr tied
          continue
        }
        lassign [diode_term_xy $iterm] x y
        if {[diode_near $net $x $y]} {
          incr present
          continue
        }
        # Outside the edge that holds the pin, at the pin's height or abscissa
        set west [expr {$x - [$outline xMin]}]
        set east [expr {[$outline xMax] - $x}]
        set south [expr {$y - [$outline yMin]}]
        set north [expr {[$outline yMax] - $y}]
        set nearest [lindex [lsort -real [list $west $east $south $north]] 0]
        if {$nearest == $west} {
          set dx [expr {[$outline xMin] - $gap - $width}]
          set dy [expr {$y - $height / 2}]
        } elseif {$nearest == $east} {
          set dx [expr {[$outline xMax] + $gap}]
          set dy [expr {$y - $height / 2}]
        } elseif {$nearest == $south} {
          set dx [expr {$x - $width / 2}]
          set dy [expr {[$outline yMin] - $gap - $height}]
        } else {
          set dx [expr {$x - $width / 2}]
          set dy [expr {[$outline yMax] + $gap}]
        }
        diode_add $prefix [$inst getName] [$mterm getName] $net $dx $dy
        incr inputs
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if {$cell eq $inst || [[$load getMTerm] getIoType] ne "INPUT" || [[$cell getMaster] isBlock]
              || [[$cell getMaster] getType] eq "CORE_ANTENNACELL"} {
            continue
          }
          lassign [diode_term_xy $load] x y
          if {[diode_near $net $x $y]} {
            incr present
            continue
          }
          set box [$cell getBBox]
          diode_add $prefix [$cell getName] [[$load getMTerm] getName] $net [$box xMin] [$box yMin]
          incr gates
        }
      }
    }
  }
  puts "macro_diodes: $inputs diodes at block inputs, $gates at gates on block outputs,\
    $present pins with one already, $tied tied inputs"
  return [expr {$inputs + $gates}]
}
