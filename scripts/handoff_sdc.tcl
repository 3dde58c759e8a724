# Plain hand-off SDC of one level and mode

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set sources $::env(HANDOFF_SOURCES)
set out $::env(HANDOFF_OUT)
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memories {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
puts "handoff_sdc: $level $mode from $sources"

# Load the signed-off layout at every corner
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$corner.lib
  foreach memory $memories {
    read_liberty -corner $corner $sram/lib/${memory}_[string map {m40C m55C} $corner].lib
  }
  if {[dict exists $::env(HANDOFF_MACRO_LIBS) $corner]} {
    read_liberty -corner $corner [dict get $::env(HANDOFF_MACRO_LIBS) $corner]
  }
}
read_db $::env(HANDOFF_ODB)
if {[[ord::get_db_block] getName] ne $level} {
  error "handoff_sdc: $::env(HANDOFF_ODB) holds [[ord::get_db_block] getName], not $level"
}
foreach corner $corners {
  read_spef -corner $corner [dict get $::env(HANDOFF_SPEFS) $corner]
}

namespace eval ::handoff {
  variable calls {}
  variable references {}
  variable chosen {}
  variable buses {}
  variable plain {get_ports get_pins get_clocks get_cells get_nets get_lib_cells all_inputs all_outputs all_clocks}
  variable commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_timing_derate set_case_analysis set_driving_cell
    set_input_transition set_load set_input_delay set_output_delay set_max_delay set_min_delay
    set_false_path set_multicycle_path set_max_transition set_max_capacitance set_max_fanout
    set_disable_timing set_clock_sense set_sense set_logic_zero set_logic_one set_operating_conditions
  }

  # Split one command as written into its words
  proc words {text} {
    set found {}
    set word ""
    set braces 0
    set brackets 0
    set quoted 0
    set length [string length $text]
    for {set i 0} {$i < $length} {incr i} {
      set char [string index $text $i]
      if {$char eq "\\"} {
        append word $char [string index $text [incr i]]
        continue
      }
      if {$braces} {
        if {$char eq "\{"} { incr braces }
        if {$char eq "\}"} { incr braces -1 }
      } elseif {$char eq "\{" && ($word eq "" || $word eq "{*}" || $brackets || $quoted)} {
        incr braces
      } elseif {$char eq "\["} {
        incr brackets
      } elseif {$char eq "\]" && $brackets} {
        incr brackets -1
      } elseif {$char eq "\"" && !$brackets} {
        set quoted [expr {!$quoted}]
      } elseif {[string is space $char] && !$brackets && !$quoted} {
        if {$word ne ""} { lappend found $word }
        set word ""
        continue
      }
      append word $char
    }
    if {$word ne ""} { lappend found $word }
    return $found
  }

  # Tell whether a word can stand in the plain file as written
  proc literal {word} {
    variable plain
    if {[string match {{*}*} $word] || [string first "\$" $word] >= 0 || [string match "\"*" $word]} {
      return 0
    }
    foreach {match command} [regexp -all -inline {\[\s*([^\s\]]+)} $word] {
      if {$command ni $plain} { return 0 }
    }
    return 1
  }

  proc collapse {names} {
    variable buses
    set kept {}
    set whole {}
    foreach name $names {
      if {[regexp {^(.+)\[\d+\]$} $name -> base] && [dict exists $buses $base]} {
        dict lappend whole $base $name
      }
    }
    foreach name $names {
      if {[regexp {^(.+)\[\d+\]$} $name -> base] && [dict exists $whole $base]
          && [llength [lsort -unique [dict get $whole $base]]] == [dict get $buses $base]} {
        if {"$base\[*\]" ni $kept} { lappend kept "$base\[*\]" }
      } elseif {$name ni $kept} {
        lappend kept $name
      }
    }
    return $kept
  }

  # Write a value as SDC, objects as queries by name
  proc render {value} {
    set kinds [lsort -unique [lmap item $value { regexp -inline {_p_\w+$} $item }]]
    if {[llength $value] && [llength $kinds] == 1 && $kinds ne "{}"} {
      set names [lmap item $value { sta::get_full_name $item }]
      if {$kinds eq "_p_Pin" && [llength $names] == 1 && [dict exists $::handoff::chosen [lindex $names 0]]} {
        return "\[get_pins {@[dict get $::handoff::chosen [lindex $names 0]]@}\]"
      }
      if {$kinds eq "_p_Port"} {
        set names [collapse $names]
      }
      set names [expr {[llength $names] == 1 && [string is wordchar $names] ? $names : "\{[join $names { }]\}"}]
      set query [dict get {_p_Port get_ports _p_Pin get_pins _p_Clock get_clocks _p_Instance get_cells
        _p_Net get_nets _p_LibertyCell get_lib_cells} $kinds]
      return "\[$query $names\]"
    }
    if {[llength $kinds] > 1} {
      error "handoff_sdc: a value mixes [join $kinds {, }] objects"
    }
    if {[string is double -strict $value]} {
      return [format %.6g $value]
    }
    if {[string is wordchar $value] || [string match -* $value]} {
      return $value
    }
    return [list $value]
  }

  # Keep one call made from the project file as plain SDC
  proc record {frame level} {
    variable calls
    if {[dict get $frame type] ne "source" || [file normalize [dict get $frame file]] ni $::handoff::files} {
      return
    }
    set text {}
    foreach word [words [dict get $frame cmd]] {
      if {[literal $word]} {
        lappend text $word
      } elseif {[string match {{*}*} $word]} {
        foreach item [uplevel #$level [list subst [string range $word 3 end]]] {
          lappend text [render $item]
        }
      } else {
        lappend text [render [uplevel #$level [list subst $word]]]
      }
    }
    lappend calls [list [file normalize [dict get $frame file]] [dict get $frame line] [join $text " "]]
  }

  # Keep every line of the wrapper a list, because OpenSTA reads the calling frames as lists
  proc wrap {command} {
    rename ::$command ::handoff::real_$command
    proc ::$command {args} [format {
      ::handoff::record [info frame -1] [expr {[info level] - 1}]
      uplevel 1 [linsert $args 0 ::handoff::real_%s]
    } $command]
  }

  # Note where a budget asks for its reference, which pin the helper chose and which pin it would
  # choose with each corner alone
  proc reference {clock frame} {
    variable references
    set words [::handoff::real_at_mean_arrival $clock]
    lassign [::clock_arrival::measure $clock] name pins means
    set chosen [dict get $words -reference_pin]
    set found {}
    dict for {corner mean} $means {
      set ranked {}
      dict for {pin times} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name $corner]} continue
        lappend ranked [list [expr {abs([dict get $rising $name $corner] - $mean)}] [sta::get_full_name $pin] \
          [dict get $times $corner]]
      }
      lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off alone time
      dict set found $corner [lmap seconds [list $mean [dict get $pins $chosen $corner]] {
        format %.6f [sta::time_sta_ui $seconds]
      }]
      dict lappend found $corner $alone [format %.6f [sta::time_sta_ui $time]]
    }
    dict set ::handoff::chosen [sta::get_full_name $chosen] $name
    dict set references $name [list [file normalize [dict get $frame file]] [dict get $frame line] \
      [sta::get_full_name $chosen] $found]
    return $words
  }

  # Take over at_mean_arrival each time an SDC sources the helper
  proc sourced {file} {
    uplevel #0 [list ::handoff::real_source $file]
    if {[info procs ::at_mean_arrival] ne "" && ![string match *::handoff::* [info body ::at_mean_arrival]]} {
      if {[info commands ::handoff::real_at_mean_arrival] ne ""} {
        rename ::handoff::real_at_mean_arrival {}
      }
      rename ::at_mean_arrival ::handoff::real_at_mean_arrival
      proc ::at_mean_arrival {clock} { ::handoff::reference $clock [info frame -1] }
    }
  }
}

# Count the bits of every bus port
foreach port [get_ports *] {
  if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> base]} {
    dict incr ::handoff::buses $base
  }
}

# Refuse a constraint command that the plain file would leave out
foreach file $sources {
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*((set|create|group|remove|unset|reset)_\w+)} $line -> name]
        && [info commands ::sta::$name] ne "" && $name ni $::handoff::commands} {
      error "handoff_sdc: $file calls $name, which the plain file would leave out"
    }
  }
  close $handle
}

# Read the project constraints in the mode, as sign-off does
set ::handoff::files [lmap file $sources { file normalize $file }]
foreach command $::handoff::commands {
  if {[info commands ::$command] ne ""} {
    ::handoff::wrap $command
  }
}
rename ::source ::handoff::real_source
proc ::source {args} { ::handoff::sourced [lindex $args end] }
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
foreach file $sources {
  if {[catch { uplevel #0 [list ::handoff::real_source $file] } message]} {
    puts $::errorInfo
    error "handoff_sdc: $file: $message"
  }
}
rename ::source {}
rename ::handoff::real_source ::source
set real_clocks {}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    lappend real_clocks [get_name $clock]
  }
}
puts "handoff_sdc: [llength $::handoff::calls] SDC commands, references [dict keys $::handoff::references]"

# Write the references, each corner's latencies and the commands
set facts [open $out.tsv w]
dict for {clock reference} $::handoff::references {
  lassign $reference file line pin corners_found
  puts $facts [join [list reference $clock $pin $file $line] \t]
  dict for {corner found} $corners_found {
    lassign $found mean own alone alone_time
    puts $facts [join [list latency $clock $corner $mean $own $alone $alone_time] \t]
    puts "handoff_sdc: $clock at $corner mean $mean ns, $pin $own ns, alone $alone $alone_time ns"
  }
}
puts $facts [join [list clocks {*}$real_clocks] \t]
foreach call $::handoff::calls {
  puts $facts [join [list command {*}$call] \t]
}
close $facts
puts "handoff_sdc: wrote $out.tsv"
