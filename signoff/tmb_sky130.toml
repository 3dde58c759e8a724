include = "signoff/tmb_sky130.limits.toml"
design = "designs/tmb_sky130.json"

[files]
synth = "build/sky130/tmb_top.v"

[[mode]]
name = "func"
sdc = ["constraints/tmb_sky130.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Port budgets beyond the locked ones
# hresetn is released synchronously to hclk like an AHB input, so it takes the AHB budget.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 5.0]

# Scan ports keep a fifth of the period outside.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
