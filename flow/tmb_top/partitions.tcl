# Partition instances

# Return the tmb_part instances ordered by their index, west to east
proc partition_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "tmb_part"} {
      continue
    }
    if {![regexp {(\d+)} [$inst getName] -> index]} {
      error "partitions: no index in [$inst getName]"
    }
    lappend found [list $index $inst]
  }
  if {[llength $found] != 4} {
    error "partitions: expected 4 tmb_part instances, found [llength $found]"
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $found] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}
