# Diodes at the partition pins

# Set the routing layer reserves again, since the floorplan session set them
source $::env(FASTROUTE_TCL)

source $::env(TOP_FLOW)/partitions.tcl
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The partition abstract has no antenna areas, so check_antennas cannot see
# the gates behind its inputs or the wires that its outputs drive. Put a diode
# beside every partition input and beside every gate on a partition output.
proc add_diode {name net x y} {
  set block [ord::get_db_block]
  # Keep letters, digits and underscores only, since the extracted SPEF of a name with an escaped
  # dollar sign stopped the final report.
  regsub -all {[^A-Za-z0-9_]} [string map {[ _ ] {}} $name] _ name
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

set inputs 0
set gates 0
foreach part [partition_instances] {
  set outline [$part getBBox]
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }

    # Place the diode of an input in the row just outside the edge that holds the pin
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$diode_master getWidth] / 2}]
      if {[$pin yMin] + [$pin yMax] < [$outline yMin] + [$outline yMax]} {
        set y [expr {[$outline yMin] - $row_height}]
      } else {
        set y [$outline yMax]
      }
      add_diode "diode_[$part getName]_[[$iterm getMTerm] getName]" $net $x $y
      incr inputs
      continue
    }

    # Place a diode on top of each gate that an output drives and let legalization move it aside
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {$cell eq $part || ![$load isInputSignal] || [[$cell getMaster] isBlock]} {
        continue
      }
      set box [$cell getBBox]
      add_diode "diode_[$cell getName]_[[$load getMTerm] getName]" $net [$box xMin] [$box yMin]
      incr gates
    }
  }
}
puts "partition_diodes: $inputs diodes at partition inputs, $gates at gates on partition outputs"

# Legalize and tie supplies
detailed_placement
check_placement -verbose
global_connect
