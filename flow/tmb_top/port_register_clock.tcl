# Port registers far ahead of the mean clock arrival

# A register that drives or samples a port is timed against the mean arrival of
# all port registers. One behind two clock gates, the end of scan chain 17 in
# the collector, arrived 0.557 ns ahead of that mean at sign-off (limit 0.5 ns)
# and missed output hold at scan_out[17] by 0.026 ns (make_signoff_2). Each
# clk port register more than PORT_REGISTER_EARLY ahead of the mean at the slow
# corner gets one cell on its own clock pin ahead of timing repair, a buffer
# first and then slower delay cells in its place while it stays early (the
# tree's trial at make_signoff_2's CTS stage took sg13g2_dlygate4sd2_1 from
# 0.566 ns ahead). Registers behind the mean are only reported: no cell makes
# a branch earlier.
source $::env(TOP_FLOW)/port_registers.tcl

proc port_register_clock {limit} {
  set block [ord::get_db_block]
  set skip {clk hclk rst_n hresetn scan_en test_mode zc_in}
  set registers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    # The AHB ports and chain 18 belong to hclk
    if {$name in $skip || [string match ahb_* $name] || [string match {scan_*\[18\]} $name] || [$bterm getNet] eq "NULL"} {
      continue
    }
    lappend registers {*}[port_registers $bterm [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]]
  }
  # Clock gates take a port on their enable too, and stay as built
  set flops {}
  foreach inst [lsort -unique $registers] {
    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set registers $flops

  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  # One cell on each early register's clock pin, made slower in turn while the register stays early
  set steps {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set delays {}
  set added 0
  for {set round 0} {$round < [llength $steps]} {incr round} {
    set arrivals {}
    foreach inst $registers {
      lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
    set middle [mean $arrivals]
    set early {}
    set late 0
    foreach inst $registers arrival $arrivals {
      if {$arrival < $middle - $limit} {
        lappend early $inst $arrival
      } elseif {$arrival > $middle + $limit} {
        incr late
      }
    }
    puts [format "port_register_clock: %d port registers, mean %.3f ns, %d early and %d late by more than %.2f ns (slow)" \
      [llength $registers] $middle [expr {[llength $early] / 2}] $late $limit]
    if {![llength $early]} {
      break
    }
    set master [[ord::get_db] findMaster [lindex $steps $round]]
    foreach {inst arrival} $early {
      set name [$inst getName]
      if {[dict exists $delays $name]} {
        # Still early behind its cell: take the next slower cell in its place
        set cell [dict get $delays $name]
        $cell swapMaster $master
      } else {
        set clock_pin [$inst findITerm CLK]
        set net [$clock_pin getNet]
        set cell [odb::dbInst_create $block $master port_clock_delay_$added]
        set delayed [odb::dbNet_create $block port_clock_delay_${added}_clk]
        $delayed setSigType CLOCK
        $clock_pin disconnect
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $delayed
        $clock_pin connect $delayed
        lassign [$inst getLocation] x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        dict set delays $name $cell
        incr added
      }
      puts [format "port_register_clock: %s at %.3f ns, %s on its clock pin" $name $arrival [$master getName]]
    }
    estimate_parasitics -placement
  }
  puts "port_register_clock: $added registers delayed"
  return $added
}
