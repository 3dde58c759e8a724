# Diode names on a routed database

# Give the partition diodes the names that partition_diodes.tcl now gives
# A database routed before that change keeps diode names with dots and dollar
# signs, whose escaped form in the extracted SPEF stopped the final report.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match diode_* $name] || [regexp {^[A-Za-z0-9_]+$} $name]} {
    continue
  }
  regsub -all {[^A-Za-z0-9_]} $name _ clean
  if {![$inst rename $clean]} {
    error "rename_diodes: cannot rename $name to $clean"
  }
  incr renamed
}
puts "rename_diodes: $renamed diodes renamed"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
