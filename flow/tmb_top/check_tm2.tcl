# TopMetal2 line widths

# Fail on any TopMetal2 supply line wider than 5 um, since TM2.bR would then
# ask 5 um of space beside it and the router does not know that rule.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set widest 0
set lines 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      set width [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
      set widest [expr {max($widest, $width)}]
      incr lines
    }
  }
}
puts "check_tm2: $lines TopMetal2 lines, widest $widest um"
if {$widest > 5.0} {
  error "check_tm2: a TopMetal2 line is $widest um wide"
}
