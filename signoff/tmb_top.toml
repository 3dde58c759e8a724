include = "signoff/tmb_top.limits.toml"
design = "designs/tmb_top.json"

# Views of the hardened partition; -D part_views points at others while it is not routed
[vars]
part_views = "build/part/views"

[files]
synth = "build/top/results/ihp-sg13g2/tmb_top/base/1_2_yosys.v"
odb = "build/top/results/ihp-sg13g2/tmb_top/base/6_final.odb"
gds = "build/top/results/ihp-sg13g2/tmb_top/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tmb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmb_top_shift.sdc"]

# Memories and the hardened partition
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "tmb_part"
lef = "$part_views/tmb_part.lef"
gds = "build/part/results/ihp-sg13g2/tmb_part/base/6_final.gds"
lib = { slow = "$part_views/tmb_part_slow.lib", fast = "$part_views/tmb_part_fast.lib", typical = "$part_views/tmb_part_typ.lib" }

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["zc_in"]
reason = "mains zero-crossing detector, asynchronous to both clocks"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

# Port budgets beyond the locked ones
# hresetn is released synchronously to hclk like an AHB input, so it takes the AHB budget.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 5.0]

# Scan ports keep a fifth of the period outside in the functional mode too.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
