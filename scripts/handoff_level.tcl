# Hand-off abstract and netlists

set name $::env(HANDOFF_NAME)
set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $name} {
  error "handoff_level: $::env(HANDOFF_ODB) holds [$block getName], not $name"
}
puts "handoff_level: $name, [llength [$block getInsts]] instances"

# Find the masters without logic
# Fill and decap are CORE SPACER in this kit. A master without signal pins counts too.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
dict for {master_name master} $masters {
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type] || !$signals} {
    lappend physical $master_name
  }
}
puts "handoff_level: physical cells [lsort $physical]"

# Write the netlists
# The extracted nets reach the antenna diodes, so timing with the SPEF needs the netlist with
# every cell. Without the diodes a net is partly annotated and loses its wire load.
write_verilog -remove_cells $physical $out/$name.v
write_verilog $out/${name}_physical.v
puts "handoff_level: wrote $out/$name.v and $out/${name}_physical.v"

# Write the abstract
write_abstract_lef -bloat_occupied_layers $out/$name.lef
puts "handoff_level: wrote $out/$name.lef"
