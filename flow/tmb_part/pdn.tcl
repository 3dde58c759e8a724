# Partition power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# Metal4 runs under each TopMetal1 strap because pdngen needs a layer across the Metal1 rails
# below the Metal5 straps, which run the same way as the rails.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.0 -spacing 15.8 -pitch 33.6 -offset 3.5
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -spacing 2.18 -pitch 37.8 -offset 1.09
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 12.8 -pitch 33.6 -offset 2.0
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Memory grid
# Rotated, the memories' Metal4 bars run east to west, so the TopMetal1 straps cross them with
# stacked vias. At a pitch of 33.6 um every VDD! band (47 um on a bank, 38.8 um on the loading
# memory) holds a whole VDD strap. Metal5 is kept off the memories so that no strap of the other
# net lies in the stacks' way.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} \
  -obstructions {Metal5}
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
