# Timing of one level from its hand-off views

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memories {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
array set role {slow_1p08V_125C slow typ_1p20V_25C typ fast_1p32V_m40C fast}
puts "handoff_timing: $level $mode at $corner"

# Read the kit and the partition abstract
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory $memories {
  read_lef $sram/lef/$memory.lef
}
if {$level eq "tmb_top"} {
  read_lef $views/tmb_part.lef
}

# Read the corner's Liberty, with the partition's own view at the top
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach memory $memories {
  read_liberty $sram/lib/${memory}_[string map {m40C m55C} $corner].lib
}
if {$level eq "tmb_top"} {
  read_liberty $views/tmb_part_$role($corner).lib
}

# Link the netlist and read its parasitics
read_verilog $views/${level}_physical.v
link_design $level
set spef $views/${level}_$corner.spef
read_spef $spef

# Constrain the mode from the plain hand-off file alone
unset -nocomplain ::env(SIGNOFF_MODE)
read_sdc $::env(HANDOFF_SDC)
if {[info commands at_mean_arrival] ne ""} {
  error "handoff_timing: $::env(HANDOFF_SDC) loaded the sign-off helper"
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
report_parasitic_annotation

# Report the worst paths
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3
puts [format "handoff_timing: %s %s %s setup WNS %.6f hold WNS %.6f" \
  $level $mode $corner [worst_slack -max] [worst_slack -min]]
