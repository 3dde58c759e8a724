include = "signoff/tmb_part.limits.toml"
design = "designs/tmb_part.json"

# The routed database by default; CI passes the placed one. -D variant picks another flow
# variant of the partition (PART_VARIANT).
[vars]
variant = "base"
odb = "build/part/results/ihp-sg13g2/tmb_part/$variant/6_final.odb"

[files]
synth = "build/part/results/ihp-sg13g2/tmb_part/$variant/1_2_yosys.v"
odb = "$odb"
gds = "build/part/results/ihp-sg13g2/tmb_part/$variant/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tmb_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmb_part.sdc"]

# Scan
# Flops are swapped for scan flops after the floorplan and chained after global placement, so the
# final netlist is compared in functional mode with the chains' ports left out.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# The partition declares test_mode so that its abstract and RTL agree with the top, which
# holds the reset bypass. Nothing inside the partition needs it.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "declared for scan at both levels; the reset bypass it selects is at the top"

# Memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Port budgets
# Every port is registered on both sides, so the outside gets 60% of the period (5.217 ns) and
# rst_n 40% (3.478 ns). part_id is tied at the top but feeds the notch compare directly, so it
# gets a fixed 2 ns.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 5.217]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 5.217]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 5.217]

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 5.217]

[[timing.port]]
name = "tmo_ready"
modes = ["func"]
input_ns = [0.0, 5.217]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 5.217]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 3.478]
