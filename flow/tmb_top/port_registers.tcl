# Port registers and means, shared by the post-tree scripts

# Return the mean of a list
proc mean {values} {
  return [expr {[tcl::mathfunc::double [expr [join $values +]]] / [llength $values]}]
}

# Return the registers within a few cells of a port, searched through the netlist
proc port_registers {port direction} {
  set found {}
  set nets [list [$port getNet]]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} {
          continue
        }
        if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        if {[$inst findITerm CLK] ne "NULL"} {
          lappend found $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {($direction eq "in" ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return $found
}
