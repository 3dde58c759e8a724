# Remove chains of setup-repair buffers (the top's ECO stage, ECO_EDIT_TCL)
#
# Setup repair after the tree and at global route strung 11 drive-1 rebuffer* cells in series on
# the path from partition 0's tmo_valid to the enable of the collector's block gate: 1.2 ns of
# delay with about 5 fF between cells. The ECO stage's own setup repair could not take them out
# (RSZ-0062), and sign-off failed that enable by 0.062 ns (trial eco1). Every chain of three or
# more rebuffer* cells, each the only load of the one before, is removed here, inside the stage's
# incremental route, ahead of its setup repair. Its nets keep no wire until the stage routes again,
# so the stage's setup margin covers their wire delay.
set block [ord::get_db_block]
set next [dict create]
set has_prev [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match rebuffer* $name]} {
    continue
  }
  set loads {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      foreach load [[$term getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [[$load getInst] getName]
        }
      }
    }
  }
  if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} {
    dict set next $name [lindex $loads 0]
    dict set has_prev [lindex $loads 0] 1
  }
}
set chains {}
set removed {}
dict for {start after} $next {
  if {[dict exists $has_prev $start]} {
    continue
  }
  set chain [list $start]
  set name $start
  while {[dict exists $next $name]} {
    set name [dict get $next $name]
    lappend chain $name
  }
  if {[llength $chain] >= 3} {
    lappend chains $chain
    lappend removed {*}$chain
  }
}
foreach chain $chains {
  puts "eco_chains: [llength $chain] buffers from [lindex $chain 0] to [lindex $chain end]"
}
# Reconnect each chain's last load to the chain's input net and delete the chain
# remove_buffers stopped here on the routed database (GRT-0703, trial eco2) while it merged each
# buffer's global routes; connecting the pins in the database leaves the changed nets to the
# stage's incremental route instead.
foreach chain $chains {
  set first [$block findInst [lindex $chain 0]]
  set last [$block findInst [lindex $chain end]]
  set input_net NULL
  foreach term [$first getITerms] {
    if {[$term isInputSignal]} {
      set input_net [$term getNet]
    }
  }
  set loads {}
  foreach term [$last getITerms] {
    if {[$term isOutputSignal]} {
      set output_net [$term getNet]
      foreach load [$output_net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
    }
  }
  if {$input_net eq "NULL" || [llength $loads] != 1} {
    error "eco_chains: chain from [lindex $chain 0] has no input net or not one load"
  }
  set load [lindex $loads 0]
  set nets {}
  foreach name $chain {
    set inst [$block findInst $name]
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        lappend nets [$term getNet]
      }
    }
  }
  $load disconnect
  foreach name $chain {
    odb::dbInst_destroy [$block findInst $name]
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  $load connect $input_net
}
puts "eco_chains: [llength $chains] chains, [llength $removed] buffers removed"
