# Clock skew and insertion delay

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# The partition names its stage and constraints PART_*, the top CLOCK_*
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : $::env(PART_STAGE)}]
set sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : $::env(PART_SDC)}]
set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
puts "clock_report: $stage at $corner"

# Refuse an unbuilt tree
# A built tree leaves no clock net with more sinks than a leaf cluster, so a larger one means the
# tree is missing or was stripped.
set limit $::env(CTS_CLUSTER_SIZE)
set crowded {}
set nets {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
dict for {name net} $nets {
  set sinks [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  if {$sinks > $limit} {
    lappend crowded "$name ($sinks)"
  }
}
if {![dict size $nets]} {
  error "clock_report: no clocked pins in $stage"
}
if {[llength $crowded]} {
  error "clock_report: no tree in $stage, [llength $crowded] clock nets over $limit sinks: [lrange $crowded 0 4]"
}

# Time the built tree without derates
set ::clock_tree_built 1
source $sdc
unset_timing_derate
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  source [file dirname [file dirname [info script]]]/flow/corner_rc.tcl
  read_corner_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Collect arrivals at the flops and at the memories
set flops {}
set memories {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival > 1e10} {
    error "clock_report: no clock arrival at [get_full_name $pin]"
  }
  set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
  if {[$master isBlock]} {
    if {[string match RM_IHPSG13_* [$master getName]]} {
      lappend memories [list $arrival [get_full_name $pin]]
    }
  } else {
    lappend flops [list $arrival [get_full_name $pin]]
  }
}

# Print skew and insertion delay
proc summary {label arrivals} {
  set sorted [lsort -real -index 0 $arrivals]
  set first [lindex $sorted 0 0]
  set last [lindex $sorted end 0]
  set total 0.0
  foreach item $sorted {
    set total [expr {$total + [lindex $item 0]}]
  }
  set mean [expr {$total / [llength $sorted]}]
  puts [format "clock_report: %-8s %5d pins  insertion min %.3f mean %.3f max %.3f ns  skew %.3f ns" \
    $label [llength $sorted] $first $mean $last [expr {$last - $first}]]
  puts [format "clock_report: %-8s earliest %s, latest %s" $label [lindex $sorted 0 1] [lindex $sorted end 1]]
}
summary flops $flops

# Walk the earliest and the latest flop's clock path back to the port, one stage a line
proc stages {label pin_name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin [get_pins $pin_name]
  set rows {}
  set last_xy {}
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    set box [$inst getBBox]
    set xy [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    lappend rows [list [get_full_name $pin] [get_property $cell ref_name] $xy [get_property $pin arrival_max_rise]]
    if {![llength $driver]} {
      set port [get_ports -quiet -of_objects $net]
      set bterm [[ord::get_db_block] findBTerm [get_name $port]]
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set xy [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      lappend rows [list [get_full_name $port] port $xy 0.0]
      break
    }
    set cell [get_cells -of_objects $driver]
    set pin ""
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
      if {[llength [get_property $input clocks]]} {
        set pin $input
        break
      }
    }
    if {$pin eq ""} {
      error "clock_report: no clock input on [get_full_name $cell]"
    }
  }
  set previous ""
  foreach row [lreverse $rows] {
    lassign $row name master xy arrival
    lassign $xy x y
    set step [expr {$previous eq "" ? 0.0 : abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    puts [format "clock_report: %-8s stage %-18s %8.1f %8.1f  wire %7.1f um  arrival %.3f ns  %s" \
      $label $master $x $y $step $arrival $name]
    set previous $xy
  }
}
set sorted_flops [lsort -real -index 0 $flops]
stages earliest [lindex $sorted_flops 0 1]
stages median [lindex $sorted_flops [expr {[llength $sorted_flops] / 2}] 1]
stages latest [lindex $sorted_flops end 1]
if {[llength $memories]} {
  summary memories $memories
}

# Split the flops by clock where there are several
set by_clock {}
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
foreach item $flops {
  dict set arrivals [lindex $item 1] $item
}
if {[llength $clocks] > 1} {
  foreach clock $clocks {
    dict set by_clock $clock {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set name [get_full_name $pin]
      if {[dict exists $arrivals $name]} {
        dict lappend by_clock $clock [dict get $arrivals $name]
      }
    }
    if {[llength [dict get $by_clock $clock]]} {
      summary $clock [dict get $by_clock $clock]
    }
  }
}

# Add each hardened partition's own insertion delay to the arrival at its clock pin
# The view gives it as the clock tree path of the clock pin, earliest and latest.
proc tree_path {master corner} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    set text [read [set channel [open $lib]]]
    close $channel
    if {![regexp "cell \\(?\"$master\"" $text]} {
      continue
    }
    set paths {}
    foreach kind {min max} {
      if {![regexp "${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \[\{\]\\s*values\\(\"(\[-0-9.e\]+)\"" $text -> value]} {
        error "clock_report: no $kind clock tree path for $master in $lib"
      }
      lappend paths $value
    }
    return $paths
  }
  return {}
}

set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} {
    continue
  }
  set paths [tree_path [$master getName] $corner]
  if {![llength $paths]} {
    error "clock_report: no view with a clock tree path for [$master getName]"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked]} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    lassign $paths early late
    set inside [expr {$arrival + ($early + $late) / 2.0}]
    lappend partitions [list $inside [get_full_name $pin]]
    puts [format "clock_report: %s pin %.3f ns, inside %.3f to %.3f ns" [get_full_name $pin] $arrival \
      [expr {$arrival + $early}] [expr {$arrival + $late}]]
  }
}
if {[llength $partitions]} {
  summary inside $partitions
  set clock [get_name [lindex [get_property [get_pins [lindex $partitions 0 1]] clocks] 0]]
  set own [expr {[dict exists $by_clock $clock] ? [dict get $by_clock $clock] : $flops}]
  summary "$clock+in" [concat $own $partitions]
}
