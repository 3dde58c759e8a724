include = "signoff/tmb_top.limits.toml"
design = "designs/tmb_top.json"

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
lef = "build/part/views/tmb_part.lef"
gds = "build/part/results/ihp-sg13g2/tmb_part/base/6_final.gds"
lib = { slow = "build/part/views/tmb_part_slow.lib", fast = "build/part/views/tmb_part_fast.lib", typical = "build/part/views/tmb_part_typ.lib" }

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
