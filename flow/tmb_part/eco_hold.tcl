# Hold repair on the extracted layout
#
# Both levels run this stage. The partition names its settings PART_*; the top sets ECO_SDC,
# ECO_HOLD_MARGIN, ECO_SETUP_MARGIN, ECO_FILL_CELLS, ECO_MACRO_GAP, ECO_ANTENNA_MARGIN,
# ECO_EDIT_TCL (a script of edits) and ECO_SETUP_FREE (ports whose paths are timed for hold
# only). FLOW_ROOT is the project's flow folder.
proc eco_setting {name part_name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $::env($part_name)}]
}

# Time the routed layout
# Global routing read hold up to 0.3 ns better than extraction on the scan paths into the
# configuration registers, whose ungated tree arrives late, so hold is repaired once more here.
set ::clock_tree_built 1
source [eco_setting ECO_SDC PART_SDC]
if {[info exists ::env(ECO_SETUP_FREE)]} {
  set_false_path -setup -from [get_ports $::env(ECO_SETUP_FREE)]
}
# Each corner reads the extraction with sign-off's capacitance for it (flow/corner_rc.tcl).
source $::env(FLOW_ROOT)/corner_rc.tcl
set spef $::env(OBJECTS_DIR)/6_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_corner_spef $spef
report_worst_slack -min
report_worst_slack -max

# Record cells before the repair
remove_fillers
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Start the incremental route
global_route -start_incremental

# Edits of the level's own, inside the incremental route (the top removes repair's buffer chains)
if {[info exists ::env(ECO_EDIT_TCL)]} {
  source $::env(ECO_EDIT_TCL)
}

# Split nets that miss slew on the extracted wires
# A buffer goes halfway between the driver and the failing load, and takes the loads near that
# pin (its antenna diode too). repair_design sized such buffers as if the new net had no wire.
report_check_types -max_slew -violators > $::env(REPORTS_DIR)/6_eco_slew.rpt
set report [open $::env(REPORTS_DIR)/6_eco_slew.rpt]
set failing {}
foreach line [split [read $report] "\n"] {
  if {[regexp {^(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
    if {[lsearch -exact $failing $name] < 0} {
      lappend failing $name
    }
  }
}
close $report

# Add memory inputs near their limit
# Sign-off reads a memory input's slew at the slow corner about 11% above this stage (0.618 ns
# against 0.557 ns at a bank's A_DIN, limit 0.595 ns), so those over PART_ECO_MACRO_SLEW are split too.
set memories [get_cells -quiet -filter "ref_name=~RM_IHPSG13_*" *]
foreach pin [expr {[llength $memories] ? [get_pins -of_objects $memories -filter "direction==input"] : {}}] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > [eco_setting ECO_MACRO_SLEW PART_ECO_MACRO_SLEW] && [lsearch -exact $failing [get_full_name $pin]] < 0} {
    lappend failing [get_full_name $pin]
  }
}
set dbu [$block getDbUnitsPerMicron]
set split 0
foreach name $failing {
  set pin [get_pins [string map {[ \\[ ] \\]} [lindex [split $name /] 0]]/[lindex [split $name /] 1]]
  set load [sta::sta_to_db_pin $pin]
  set net [$load getNet]
  lassign [$load getAvgXY] found load_x load_y
  set driver {}
  set nearby {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
      continue
    }
    lassign [$term getAvgXY] found x y
    if {abs($x - $load_x) + abs($y - $load_y) < 50 * $dbu} {
      lappend nearby [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    }
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set x [expr {($driver_x + $load_x) / 2.0 / $dbu}]
  set y [expr {($driver_y + $load_y) / 2.0 / $dbu}]
  puts "eco_hold: slew at $name, buffer at ($x, $y) for [llength $nearby] loads"
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $nearby -location [list $x $y] \
    -buffer_name eco_slew_$split -net_name eco_slew_net_$split
  incr split
}

# Repair setup below the stage's margin
# Timed with sign-off's slow-corner capacitance, the stage now sees the paths that sign-off
# fails; the margin covers the reroute that follows. Setup comes first, so that hold repair
# keeps what it gains.
repair_timing -setup -setup_margin [eco_setting ECO_SETUP_MARGIN PART_ECO_SETUP_MARGIN] -verbose
report_worst_slack -max

# Insert hold buffers
set setup_margin [eco_setting ECO_SETUP_MARGIN PART_ECO_SETUP_MARGIN]
set hold_margin [eco_setting ECO_HOLD_MARGIN PART_ECO_HOLD_MARGIN]
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint -verbose

# Repair setup again, by sizing and pin swaps only
# The hold repair takes a buffer wherever a path's setup slack covers its hold deficit, which can
# be far less than the buffer's delay at the slow corner. Sizing keeps the hold buffers in place,
# and hold is then repaired once more without going below the setup margin.
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal \
  -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -match_cell_footprint -verbose
report_worst_slack -max
report_worst_slack -min

# Diodes beside the blocks' pins on the nets that the repairs made (flow/macro_diodes.tcl)
# A hold or slew buffer that takes a block's input, or a gate on a block's output, makes a new
# net without the diode that the global-route stage put there.
source $::env(FLOW_ROOT)/macro_diodes.tcl
macro_diodes eco_antenna [eco_setting ECO_MACRO_GAP PART_MACRO_HALO]

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Route again from the guides
# Read back from a routed database, the router stops (DRT-1010) on its own non-orthogonal access
# jogs at macro and port pins, and a partial reroute did not converge. Every signal wire is
# removed instead, and the updated guides are routed afresh.
global_route -end_incremental
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco_hold: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $rerouted nets to route"
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Repair antennas on the new wires, round after round, and stop on any left
# One round left a hold buffer's input at a ratio of 462 against 200 (run tree_revision_1), and
# the stage went on without a word. A first round takes every net within ECO_ANTENNA_MARGIN
# percent of the limit, since the kit's rule, which reads the drawn metal, can find a net just
# over the limit where check_antennas finds it just under.
set antenna_margin [eco_setting ECO_ANTENNA_MARGIN PART_ECO_ANTENNA_MARGIN]
if {$antenna_margin > 0} {
  repair_antennas -ratio_margin $antenna_margin
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
set rounds 0
while {[check_antennas] && $rounds < 4} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
  incr rounds
}
if {[check_antennas]} {
  error "eco_hold: antenna violations left after $rounds rounds of repair"
}
puts "eco_hold: antennas clean after $rounds rounds of repair"

# Fill and tie supplies
# FILL_CELLS is cleared in this stage, so the list comes from PART_FILL_CELLS.
filler_placement [eco_setting ECO_FILL_CELLS PART_FILL_CELLS]
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
