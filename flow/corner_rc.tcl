# Wire capacitance by corner, as sign-off reads it
#
# Sign-off times the slow corner with maximum RC and the fast corner with minimum RC. Its SPEF
# for each corner is the nominal extraction with the capacitance unit set to 1.12 pF (slow),
# 1 pF (typical) and 0.88 pF (fast), read off its parasitics in run tree_revision_1. The flow's
# own extraction is nominal, so a flow that times it unscaled reads setup at the slow corner too
# well: the top's worst clock-gate enable path read +0.240 ns on the flow's SPEF and -0.077 ns
# on sign-off's, with the same netlist and constraints. Each reader here takes a copy of the
# flow's SPEF with sign-off's unit for its corner.
namespace eval corner_rc {
  variable scale [dict create slow 1.12 typ 1 fast 0.88]
}

# Write a copy of a nominal SPEF with the capacitance unit of a corner, and return its path
proc corner_rc::scaled_spef {spef corner} {
  variable scale
  if {![dict exists $scale $corner]} {
    error "corner_rc: no capacitance scale for corner '$corner'"
  }
  set in [open $spef]
  set head [read $in 4096]
  close $in
  if {[regexp -all -line {^\*C_UNIT 1 PF$} $head] != 1} {
    error "corner_rc: $spef has no nominal '*C_UNIT 1 PF' line in its header"
  }
  set copy [file rootname $spef]_[string map {. p} [dict get $scale $corner]]C.spef
  exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT [dict get $scale $corner] PF/" $spef > $copy
  return $copy
}

# Read a nominal SPEF into each corner of the session, scaled as sign-off scales it
# With no corner defined (one library set, corner 'default'), the caller names the corner.
proc read_corner_spef {spef {corner ""}} {
  if {$corner ne ""} {
    read_spef [corner_rc::scaled_spef $spef $corner]
    puts "corner_rc: $spef read as $corner"
    return
  }
  if {![info exists ::env(CORNERS)] || [llength $::env(CORNERS)] == 0} {
    error "corner_rc: no corner named and CORNERS unset"
  }
  foreach name $::env(CORNERS) {
    read_spef -corner $name [corner_rc::scaled_spef $spef $name]
    puts "corner_rc: $spef read as $name"
  }
}
