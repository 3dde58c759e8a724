include = "signoff/tmb_part.limits.toml"
design = "designs/tmb_part.json"

# The routed database by default; CI passes the placed one
[vars]
odb = "build/part/results/ihp-sg13g2/tmb_part/base/6_final.odb"

[files]
synth = "build/part/results/ihp-sg13g2/tmb_part/base/1_2_yosys.v"
odb = "$odb"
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
