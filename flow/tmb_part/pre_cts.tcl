# Before clock tree synthesis

# Hold the root gate at the clock pin
# The tree builder moves every clock gate to the middle of its loads, which would put this one
# 700 um up the channel. Its location is checked again after the tree.
set block [ord::get_db_block]
set root_gate NULL
foreach iterm [[$block findNet clk] getITerms] {
  set gate [$iterm getInst]
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      set root_gate $gate
    }
  }
}
if {$root_gate eq "NULL"} {
  error "pre_cts: no clock gate on clk drives a memory"
}
$root_gate setPlacementStatus FIRM
set ::root_gate_location [$root_gate getLocation]
puts "pre_cts: [$root_gate getName] held at $::root_gate_location"
