# sky130 reference synthesis

yosys -import

set root [pwd]
set out $::env(SKY130_OUT)
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib $lib_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_lib $lib_dir/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Read the kit's cells and memory as black boxes
read_liberty -lib $cell_lib
read_liberty -lib $sram_lib

# Read the RTL with the sky130 wrappers
set sources [list $root/rtl/tmb_pkg.sv]
foreach pattern {rtl/tech/sky130/*.sv rtl/part/*.sv rtl/top/*.sv} {
  lappend sources {*}[lsort [glob $root/$pattern]]
}
read_slang {*}$sources --top tmb_top --keep-hierarchy

# Map with the partition kept as one module
# Power-domain and probe cells are left out, as the kit's flow does.
set dont_use {-dont_use *lpflow* -dont_use *probe* -dont_use *clkinv* -dont_use *clkbuf* -dont_use *dlygate*}
hierarchy -check -top tmb_top
synth -top tmb_top
clockgate -pos sky130_fd_sc_hd__sdlclkp_4 GATE:CLK:GCLK -tie_lo SCE
dfflibmap -liberty $cell_lib {*}$dont_use
abc -liberty $cell_lib -D 12500 {*}$dont_use
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
setundef -zero
splitnets
opt_clean -purge

# Report and write the netlist
tee -o $out/synth_stat.txt stat -top tmb_top -liberty $cell_lib -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $out/tmb_top.v

# Write a flat copy for timing
flatten
opt_clean -purge
write_verilog -noattr -noexpr -nohex -nodec $out/tmb_top_flat.v
