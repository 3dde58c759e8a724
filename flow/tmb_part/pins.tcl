# Partition pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Bits of a port, lowest first
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bit [$bterm getName]
    if {$bit eq $name || [string match "$name\\\[*\\\]" $bit]} {
      lappend bits $bit
    }
  }
  return [lsort -dictionary $bits]
}

proc ports_of {names} {
  set bits {}
  foreach name $names {
    set found [port_bits $name]
    if {![llength $found]} {
      error "pins: no port $name"
    }
    lappend bits {*}$found
  }
  return $bits
}

# Order each edge from west to east
# The clock sits between the two lanes of samples, under the root gate.
set lane_bits [ports_of smp_data]
set south [concat \
  [ports_of {scan_en test_mode rst_n part_id ctl_active smp_valid smp_init smp_slot smp_pair}] \
  [lrange $lane_bits 0 47] [ports_of clk] [lrange $lane_bits 48 95] \
  [ports_of scan_in]]
set north [ports_of {cfg_wr cfg_addr cfg_data ctl_load ctl_emit ctl_abort ctl_map_last \
  sts_load_done sts_emit_done dst_valid dst_index dst_data \
  tmo_ready tmo_valid tmo_map tmo_block tmo_data scan_out}]

# Check that every port has a side
set placed [lsort [concat $south $north]]
set all {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend all [$bterm getName]
  }
}
set missing {}
foreach port [lsort $all] {
  if {[lsearch -sorted $placed $port] < 0} {
    lappend missing $port
  }
}
if {[llength $missing]} {
  error "pins: no side for [join $missing]"
}

# Spread each edge around the channel centre on Metal4 tracks
set track 0.48
set pitch [expr {5 * $track}]
foreach {edge y} [list $south 0.0 $north $die_height] {
  set count [llength $edge]
  set start [expr {round(($die_width - ($count - 1) * $pitch) / 2.0 / $track) * $track}]
  set index 0
  foreach port $edge {
    set x [expr {$start + $index * $pitch}]
    place_pin -pin_name $port -layer Metal4 -location [list $x $y] -pin_size {0.2 1.0} -force_to_die_boundary
    incr index
  }
  puts "pins: [llength $edge] at y $y from x $start"
}
