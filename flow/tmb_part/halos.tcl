# Macro halos

# Block placement around every macro
# The macro placer reads blockages as lost area, so they are made only after it has run.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(PART_MACRO_HALO) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {max([$box xMin] - $halo, [$core xMin])}]
  set right [expr {min([$box xMax] + $halo, [$core xMax])}]
  set bottom [expr {max([$box yMin] - $halo, [$core yMin])}]
  set top [expr {min([$box yMax] + $halo, [$core yMax])}]
  odb::dbBlockage_create $block $left $bottom $right $top
  puts "halos: [$inst getName]"
}
