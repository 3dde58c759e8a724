include = "signoff/tmb_sky130.limits.toml"
design = "designs/tmb_sky130.json"

[files]
synth = "build/sky130/tmb_top.v"

[[mode]]
name = "func"
sdc = ["constraints/tmb_sky130.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
