# Before global routing

# Reserve capacity by layer
# Crowded Metal2 slows detailed routing most, so it keeps the largest reserve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# Protect every input with a diode at its pin
# The partition's abstract carries no antenna areas, so the top's router cannot see the gates
# behind these pins. A diode inside keeps long wires at the top within the rule.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$diode_master getWidth] / 2}]
  if {[$pin_box yMin] < [$core yMin]} {
    set y [$core yMin]
  } else {
    set y [expr {[$core yMax] - $row_height}]
  }
  set name [string map {\[ _ \] {}} [$bterm getName]]
  set diode [odb::dbInst_create $block $diode_master "antenna_$name"]
  [$diode findITerm A] connect [$bterm getNet]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
puts "pre_global_route: $diodes input diodes"

# Diodes beside the memories' inputs and on the gates that their outputs drive (flow/macro_diodes.tcl)
source $::env(FLOW_ROOT)/macro_diodes.tcl
macro_diodes antenna $::env(PART_MACRO_HALO)

# Legalize and tie supplies
detailed_placement
check_placement -verbose
global_connect
