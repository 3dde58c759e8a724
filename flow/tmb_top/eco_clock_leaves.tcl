# Upsize clock leaves whose flip-flops see too slow a clock edge (the top's ECO stage)
#
# Sign-off holds every flip-flop's clock pin to 150 ps of slew at the typical corner. The tree
# stage sizes leaves on placement parasitics (TOP_LEAF_SLEW), and in run release_1_1's first
# pass one buf_4 leaf of the north strip drove the slot timer's four registers at 169 ps after
# routing. On the stage's extraction the slow corner reads about 1.6 times the typical slew
# (0.273 ns for those 169 ps), so every buffer that drives a flip-flop clock pin above
# ECO_LEAF_SLEW at the slow corner is swapped for the next drive up.
set limit $::env(ECO_LEAF_SLEW)
set larger [dict create sg13g2_buf_1 sg13g2_buf_8 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_8 \
  sg13g2_buf_8 sg13g2_buf_16]
set drivers [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match *lgcp* $master] || [string match RM_* $master]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $limit} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    set cell [get_cells -of_objects $driver]
    dict set drivers [get_full_name $cell] [list [get_property $cell ref_name] $slew]
  }
}
set swapped 0
dict for {name info} $drivers {
  lassign $info master slew
  if {![dict exists $larger $master]} {
    error "eco_clock_leaves: $name ($master) drives a clock pin at [format %.3f $slew] ns and has no larger drive"
  }
  puts "eco_clock_leaves: $name $master to [dict get $larger $master], sink slew [format %.3f $slew] ns at the slow corner"
  replace_cell $name [dict get $larger $master]
  incr swapped
}
puts "eco_clock_leaves: $swapped leaves upsized above [format %.3f $limit] ns"
