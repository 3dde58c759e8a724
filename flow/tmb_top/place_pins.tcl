# Top pin placement

source $::env(TOP_FLOORPLAN)
source $::env(TOP_FLOW)/partitions.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch 2.88

# Place a row of pins from west to east on Metal4 tracks
proc place_row {names edge start step} {
  set y [expr {$edge eq "south" ? 0.0 : [lindex $::floorplan(die) 3]}]
  set x $start
  foreach name $names {
    set track [expr {round($x / 0.48) * 0.48}]
    place_pin -pin_name $name -layer Metal4 -location [list $track $y] -pin_size {0.24 0.96} -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# Return the x of a partition pin and the edge it faces
proc partition_pin {inst pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$inst findITerm $pin] getBBox]
  set outline [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set edge [expr {[$box yMin] + [$box yMax] < [$outline yMin] + [$outline yMax] ? "south" : "north"}]
  return [list $x $edge]
}

proc bit {name index} {
  return [format "%s\[%d\]" $name $index]
}

proc bits {name width} {
  set names {}
  for {set index 0} {$index < $width} {incr index} {
    lappend names [bit $name $index]
  }
  return $names
}

# Lay each partition's lanes under its sample pins, in lane order
set partitions [partition_instances]
for {set part 0} {$part < 4} {incr part} {
  set inst [lindex $partitions $part]
  set xs {}
  foreach pin [bits smp_data 96] {
    lappend xs [lindex [partition_pin $inst $pin] 0]
  }
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set step [expr {max(($high - $low) / 95.0, $pitch)}]
  set start [expr {($low + $high) / 2.0 - 47.5 * $step}]
  set lanes [lrange [bits eq_data 384] [expr {96 * $part}] [expr {96 * $part + 95}]]
  place_row $lanes south $start $step
  puts [format "place_pins: eq_data of %s from %.2f um, pitch %.2f um" [$inst getName] $start $step]

  # Put the partition's chain ports west of its lanes, or near its west corner on the north edge
  set chains(south) {}
  set chains(north) {}
  for {set chain 0} {$chain < 4} {incr chain} {
    foreach port {scan_in scan_out} {
      set edge [lindex [partition_pin $inst [bit $port $chain]] 1]
      lappend chains($edge) [bit $port [expr {4 * $part + $chain}]]
    }
  }
  place_row $chains(south) south [expr {$start - ([llength $chains(south)] + 1) * $pitch}] $pitch
  place_row $chains(north) north [expr {[[$inst getBBox] xMin] / double($dbu) + 20.0}] $pitch
}

# Gather the stream handshake, clock, reset, test pins and chain 16 at the middle of the south edge
set west [[lindex $partitions 1] getBBox]
set east [[lindex $partitions 2] getBBox]
set middle [expr {([$west xMax] + [$east xMin]) / 2.0 / $dbu}]
set centre_pins [list eq_valid eq_sop eq_eop eq_ready clk rst_n scan_en test_mode [bit scan_in 16] [bit scan_out 16]]
place_row $centre_pins south [expr {$middle - ([llength $centre_pins] - 1) * $pitch / 2.0}] $pitch

# Put the AHB slave, zero crossing and chains 17 and 18 over partition 1
set ahb_pins [concat {hclk hresetn zc_in ahb_hsel} [bits ahb_htrans 2] ahb_hwrite ahb_hready [bits ahb_hsize 3] \
  [bits ahb_haddr 12] [bits ahb_hwdata 32] [bits ahb_hrdata 32] {ahb_hreadyout ahb_hresp ahb_irq} \
  [bit scan_in 17] [bit scan_out 17] [bit scan_in 18] [bit scan_out 18]]
set start [expr {[$west xMax] / double($dbu) - [llength $ahb_pins] * $pitch - 60.0}]
place_row $ahb_pins north $start $pitch

# Put the tone-map stream over partition 2
set tm_pins [concat {tm_valid tm_ready tm_last} [bits tm_map 2] [bits tm_beat 6] [bits tm_data 128]]
place_row $tm_pins north [expr {[$east xMin] / double($dbu) + 60.0}] $pitch

# Check that every port has a place
set missing 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set pins [$term getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
    puts "place_pins: [$term getName] has no place"
    incr missing
  }
}
if {$missing} {
  error "place_pins: $missing ports without a place"
}
puts "place_pins: [llength [$block getBTerms]] ports placed"
