# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set site_width 0.48
set row_height 3.78

# Find the memories
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

set banks {}
foreach inst [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist] {
  if {![regexp {(\d+)} [$inst getName] -> index]} {
    error "macros: no bank number in [$inst getName]"
  }
  lappend banks [list $index $inst]
}
set banks [lsort -integer -index 0 $banks]
set loading [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist]
if {[llength $banks] != 4 || [llength $loading] != 1} {
  error "macros: expected 4 banks and 1 loading memory, found [llength $banks] and [llength $loading]"
}

# Rotated sizes
set bank_master [[lindex $banks 0 1] getMaster]
set bank_width [expr {[$bank_master getHeight] / double($dbu)}]
set bank_height [expr {[$bank_master getWidth] / double($dbu)}]
set loading_master [[lindex $loading 0] getMaster]
set loading_width [expr {[$loading_master getHeight] / double($dbu)}]
set loading_height [expr {[$loading_master getWidth] / double($dbu)}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc place_at {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %s %s at %.2f %.2f to %.2f %.2f" [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Place the bank columns
# Banks 0 and 1 stand on the west edge with pins east (R90), banks 2 and 3 on the east edge with
# pins west (R270). Stacked banks stand two rows apart, inside each other's halo.
set bank_gap [expr {2 * $row_height}]
set west_x $core_left
set east_x [expr {$core_right - $bank_width}]
set lower_y $core_bottom
set upper_y [snap [expr {$core_bottom + $bank_height + $bank_gap}] $row_height]
set slots [list \
  [list $west_x $lower_y R90] [list $west_x $upper_y R90] \
  [list $east_x $lower_y R270] [list $east_x $upper_y R270]]
foreach bank $banks slot $slots {
  lassign $slot x y orient
  place_at [lindex $bank 1] $x $y $orient
}
set column_top [expr {$upper_y + $bank_height}]

# Place the loading memory at the north end of the channel, pins east
set channel_centre [expr {($west_x + $bank_width + $east_x) / 2.0}]
set loading_x [snap [expr {$channel_centre - $loading_width / 2.0}] $site_width]
set loading_y [snap [expr {$column_top - $loading_height}] $row_height]
set loading_inst [lindex $loading 0]
place_at $loading_inst $loading_x $loading_y R90
