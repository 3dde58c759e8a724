# After clock tree synthesis

# Time ports against the built tree
# SDC_FILE is gone by this stage, so the constraints come from PART_SDC.
set ::clock_tree_built 1
source $::env(PART_SDC)
estimate_parasitics -placement

proc pin_named {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return ""
}

proc driver_cell {pin} {
  return [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
}

# Find the root gate above the memories
set memory [lindex [get_cells -filter "ref_name=~RM_IHPSG13_*"] 0]
set cell [driver_cell [pin_named $memory A_CLK]]
while {[get_property $cell ref_name] ne "sg13g2_slgcp_1"} {
  set cell [driver_cell [pin_named $cell A]]
}
set root_gate $cell
set location [[sta::sta_to_db_inst $root_gate] getLocation]
if {$location ne $::root_gate_location} {
  error "post_cts: the tree builder moved [get_full_name $root_gate] from $::root_gate_location to $location"
}

# Give the root gate's enable register a clock buffer of its own
# The tree builder clustered it with configuration registers at the north edge, 1.35 mm away, and
# its clock pin saw 250 ps of slew at the typical corner. A buffer beside it keeps the register's
# arrival near the other port registers, which clocking it with the gate would not.
set enable_register [driver_cell [pin_named $root_gate GATE]]
set register_clock [pin_named $enable_register CLK]
if {$register_clock eq ""} {
  error "post_cts: the root gate's enable does not come from a register"
}
set leaf [get_nets -of_objects $register_clock]
lassign [[sta::sta_to_db_inst $enable_register] getLocation] x y
lassign [[sta::sta_to_db_inst [driver_cell $register_clock]] getLocation] leaf_x leaf_y
set reach [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
if {$reach > $::env(PART_ENABLE_CLOCK_REACH)} {
  set um [expr {1.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set row_height [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight] * $um}]
  insert_buffer -buffer_cell sg13g2_buf_4 -net $leaf -load_pins $register_clock \
    -location [list [expr {$x * $um}] [expr {$y * $um + $row_height}]] -buffer_name enable_clock_buffer -net_name enable_clock
  puts [format "post_cts: %s gets its own clock buffer, %.0f um from its leaf buffer" [get_full_name $enable_register] $reach]
}
estimate_parasitics -placement

# Clock each memory's read port ahead of its capture registers
# The read path binds, and the tree builder balances the memories' clocks with chains of delay
# buffers. Each read clock pin moves up its chain until it is PART_READ_ADVANCE ahead of the
# earliest capture register, as far as the port's own inputs keep PART_READ_INPUT_SLACK.
set advance $::env(PART_READ_ADVANCE)
set input_reserve $::env(PART_READ_INPUT_SLACK)
foreach cell [get_cells *] {
  if {![[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} {
    continue
  }
  foreach side {A B} {
    set clock_pin [pin_named $cell ${side}_CLK]
    if {$clock_pin eq "" || [pin_named $cell ${side}_DOUT\[0\]] eq ""} {
      continue
    }

    # Find the earliest capture register and the port's worst input slack
    set capture 1e9
    set input_slack 1e9
    foreach pin [get_pins -of_objects $cell] {
      set port [get_property $pin lib_pin_name]
      if {![string match ${side}_* $port] || $port eq "${side}_CLK"} {
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        set nets [get_nets -of_objects $pin]
        for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
          set next {}
          foreach load [get_pins -of_objects $nets -filter "direction==input"] {
            set load_cell [get_cells -of_objects $load]
            set register_clock [pin_named $load_cell CLK]
            if {$register_clock ne ""} {
              set capture [expr {min($capture, [get_property $register_clock arrival_max_rise])}]
            } else {
              lappend next {*}[get_nets -of_objects [get_pins -of_objects $load_cell -filter "direction==output"]]
            }
          }
          set nets $next
        }
      } else {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < 1e9} {
          set input_slack [expr {min($input_slack, $slack)}]
        }
      }
    }
    if {$capture > 1e8} {
      continue
    }
    set start [get_property $clock_pin arrival_max_rise]
    set target [expr {$capture - $advance}]
    set floor [expr {$start - ($input_slack - $input_reserve)}]

    # Walk up the buffer chain
    set net [get_nets -of_objects $clock_pin]
    set chosen $net
    set arrival $start
    while {$arrival > $target} {
      set driver [get_pins -of_objects $chosen -filter "direction==output"]
      if {[llength $driver] != 1 || ![string match sg13g2_buf_* [get_property [get_cells -of_objects $driver] ref_name]]} {
        break
      }
      set driver_input [pin_named [get_cells -of_objects $driver] A]
      set upper [get_nets -of_objects $driver_input]
      set upper_arrival [get_property $driver_input arrival_max_rise]
      if {[llength [get_pins -of_objects $upper -filter "direction==input"]] >= 8 || $upper_arrival < $floor} {
        break
      }
      set chosen $upper
      set arrival $upper_arrival
    }
    if {[get_full_name $chosen] eq [get_full_name $net]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $clock_pin]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net $chosen]

    # Remove delay buffers left without a load
    while {[llength [$old_net getITerms]] == 1} {
      set buffer [[lindex [$old_net getITerms] 0] getInst]
      set upper_net [[$buffer findITerm A] getNet]
      puts "post_cts: removed [$buffer getName]"
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old_net
      set old_net $upper_net
    }
    puts [format "post_cts: %s %.3f to %.3f ns on %s, capture from %.3f ns, input slack %.3f ns" \
      [get_full_name $clock_pin] $start $arrival [get_full_name $chosen] $capture $input_slack]
  }
}
estimate_parasitics -placement

# Repair setup and hold
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns 100 -match_cell_footprint -verbose

# Legalize and tie supplies
detailed_placement
check_placement -verbose
global_connect
