include = "signoff/tmb_top.limits.toml"
design = "designs/tmb_top.json"

# The GDS holds the four routed partitions, so the decks take several times a block's time
patience = 3

# Views of the hardened partition; -D part_views points at others while it is not routed.
# -D variant picks another flow variant of the top (TOP_VARIANT).
[vars]
part_views = "build/part/views"
variant = "base"

[files]
synth = "build/top/results/ihp-sg13g2/tmb_top/$variant/1_2_yosys.v"
odb = "build/top/results/ihp-sg13g2/tmb_top/$variant/6_final.odb"
gds = "build/top/results/ihp-sg13g2/tmb_top/$variant/6_final.gds"

# The top has over 10,000 cells of its own, so the decks run the release rules
[decks]
extra_rules = false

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

# The slave treats NONSEQ and SEQ alike, so synthesis keeps only HTRANS[1]
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer starts on NONSEQ or SEQ alike, which HTRANS[1] alone tells apart from IDLE and BUSY"

# Scan flops are swapped in after the floorplan and chained after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains by location"

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["zc_in"]
reason = "mains zero-crossing detector, asynchronous to both clocks"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_sync.stage1", "u_reset_sync.u_sync.q"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through its synchronizer on clk; no hclk register has it as a reset"

# The register bridge between hclk and clk: a four-phase request and acknowledge, each through a
# two-stage synchronizer, with the address, data and read data held while either is high
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.bridge_req", "u_regfile.bridge_ack"]
reason = "the bridge's request (hclk to clk) and acknowledge (clk to hclk), each a single register"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.bridge_addr", "u_ahb_slave.bridge_wdata", "u_ahb_slave.bridge_write"]
reason = "loaded only while request and acknowledge are both low, and read on clk only once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.bridge_rdata", "u_regfile.bridge_error"]
reason = "loaded on clk as the core serves a request, before the acknowledge rises, and held with no reset until it serves the next, which waits until the acknowledge has dropped on both sides; taken on hclk only once the synchronized acknowledge is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.irq_pending"]
reason = "interrupt level from a clk register into a two-stage synchronizer on hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.u_sync.q"]
reason = "core-released level from the core reset synchronizer into a two-stage synchronizer on hclk that has no reset, so the AHB side sees a core reset only on hclk edges"

# Planted faults
# With the hclk synchronizer cleared by rst_n, the raw core reset reaches hclk registers.
[[fault]]
patch = "tests/faults/core_reset_unsynchronized.patch"
build = "make top-fault-netlist"
fails = "crossings:unlisted/func"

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
