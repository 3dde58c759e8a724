include = "signoff/tmb_part.limits.toml"
design = "designs/tmb_part.json"

[files]
synth = "build/part/results/ihp-sg13g2/tmb_part/base/1_2_yosys.v"
odb = "build/part/results/ihp-sg13g2/tmb_part/base/6_final.odb"
gds = "build/part/results/ihp-sg13g2/tmb_part/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tmb_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmb_part.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
