# Linked database of a synthesized top

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(TOP_VIEWS)/tmb_part.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(TOP_VIEWS)/tmb_part_slow.lib

# Link and write
read_verilog $::env(NETLIST)
link_design tmb_top
file mkdir [file dirname $::env(ODB_OUT)]
write_db $::env(ODB_OUT)
puts "netlist_odb: wrote $::env(ODB_OUT)"
