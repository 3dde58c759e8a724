# Top level tmb_top, ORFS configuration

export DESIGN_NAME = tmb_top
export DESIGN_NICKNAME = tmb_top
export PLATFORM = ihp-sg13g2

export TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW)/../..)
export PROJECT_ROOT := $(TOP_ROOT)
export FLOW_ROOT := $(TOP_ROOT)/flow
TOP_BUILD ?= $(TOP_ROOT)/build/top
TOP_VIEWS ?= $(TOP_BUILD)/views
PART_GDS ?= $(TOP_ROOT)/build/part/results/ihp-sg13g2/tmb_part/base/6_final.gds

# Sources and constraints
# The flow reads its own constraints, which leave the test pins free, and
# reads the functional ones again after the clock tree.
export VERILOG_FILES = $(TOP_VERILOG_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TOP_ROOT)/constraints/tmb_top_flow.sdc
export TOP_SDC = $(SDC_FILE)
export TOP_FUNC_SDC = $(TOP_ROOT)/constraints/tmb_top_func.sdc
export SKIP_REPORT_METRICS = 1

# Hardened partition, one view per corner
export ADDITIONAL_LEFS = $(TOP_VIEWS)/tmb_part.lef
export ADDITIONAL_LIBS = $(TOP_VIEWS)/tmb_part_slow.lib
export ADDITIONAL_SLOW_LIBS = $(TOP_VIEWS)/tmb_part_slow.lib
export ADDITIONAL_FAST_LIBS = $(TOP_VIEWS)/tmb_part_fast.lib
export ADDITIONAL_TYP_LIBS = $(TOP_VIEWS)/tmb_part_typ.lib
export CORNERS = slow fast

# Synthesis, mapped for the slow corner, with the partition's clock-gating step
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export SYNTH_SCRIPT = $(TOP_ROOT)/flow/synth.tcl
export CLOCK_GATE_MIN_FLOPS = 4
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export REMOVE_ABC_BUFFERS = 1

# Floorplan
include $(TOP_BUILD)/floorplan/floorplan.mk
export TOP_FLOORPLAN = $(TOP_BUILD)/floorplan/floorplan.tcl
export MAKE_TRACKS = $(TOP_FLOW)/tracks.tcl
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/place_partitions.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/place_pins.tcl
export PRE_TAPCELL_TCL = $(TOP_FLOW)/keepouts.tcl

# Power grid
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/check_tm2.tcl

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl

# Placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(TOP_FLOW)/post_resize.tcl

# Clock tree, with the port budgets measured again on the built tree
# The partitions are off the clock net while the tree is built, because
# post_cts.tcl feeds them from a trunk of its own and balances it against the
# strips. The tree builder balances the strips' gated branches against their
# ungated registers, and takes small buffers only, spaced as in the partition.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -dont_use_dummy_load \
	-sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
	-buf_list "$(CTS_BUF_LIST)"
export PRE_CTS_TCL = $(TOP_FLOW)/clock_split.tcl
# Leaf buffers become buf_4 where no clock pin then sees more than this (ns, slow corner,
# placement parasitics), as in the partition.
export TOP_LEAF_SLEW = 0.16
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
# Port registers more than this ahead of the mean arrival (slow, placement
# parasitics) get a cell on their clock pin; sign-off allows 0.5 ns.
export PORT_REGISTER_EARLY = 0.3
# Sign-off read the strip crossing of the scan chains 0.06 ns worse than the
# flow's final report at a margin of 0.03 (run top_route_4).
export HOLD_SLACK_MARGIN = 0.1
# The clock gates' enables now run from the core reset and from far registers into gates that see
# the clock up to 2.5 ns early, and the tree trial left +0.046 ns, so repair aims above the
# global-route to extraction gap.
export SETUP_SLACK_MARGIN = 0.1

# Global route, with diodes at the partition pins placed first
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/partition_diodes.tcl

# Fill, without decap cells, which break M1.b here
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Hold repair on the extracted layout, as in the partition
# Global-route repair with a 0.1 ns margin read hold up to 0.178 ns better than sign-off's
# extraction (runs/hold_margins_1.rst), so sign-off passed on the repair's overshoot alone. This
# stage repairs on the routed layout's own extraction and routes again; the margin covers the gap
# from that extraction to sign-off's, which the partition measured at 0.09 ns at most.
export POST_DENSITY_FILL_TCL = $(TOP_ROOT)/flow/tmb_part/eco_hold.tcl
export ECO_SDC = $(TOP_SDC)
export ECO_SETUP_FREE = scan_en test_mode
export ECO_HOLD_MARGIN = 0.12
# Sign-off failed one clock-gate enable by 0.077 ns (run tree_revision_1) that this stage had
# read at +0.21 ns with nominal capacitance. It now times with sign-off's capacitance by corner
# and repairs setup below this margin. At 0.1 ns (trial eco1) the stage left +0.10 ns and sign-off
# read -0.062 ns after the reroute, so the margin covers that 0.16 ns and the unrouted nets of
# the removed buffer chains.
export ECO_SETUP_MARGIN = 0.3
export ECO_EDIT_TCL = $(TOP_FLOW)/eco_edits.tcl
# Sign-off's clock-pin slew limit is 150 ps at the typical corner; the stage reads the slow corner,
# about 1.6 times the typical slew on the top's leaves (release_1_1, first pass), so leaves whose
# flip-flops see more than 0.19 ns (about 120 ps typical) get the next drive up.
export ECO_LEAF_SLEW = 0.19
export ECO_FILL_CELLS = $(FILL_CELLS)
# The stage's diodes beside partition inputs go in the row just outside the partition, which has
# no halo at the top (flow/macro_diodes.tcl)
export ECO_MACRO_GAP = 0
# The kit's antenna rule on the top's GDS read one net at 200.2 against 200 (a buffer's input in
# the channel between partitions 1 and 2, run antenna_1, first pass) that check_antennas had
# passed, so the stage also repairs every net within 10% of the limit.
export ECO_ANTENNA_MARGIN = 10

# Final GDS with the partition
# The partition GDS already holds the memories. Reading their GDS again would
# add every memory shape a second time to the same cells.
export ADDITIONAL_GDS = $(PART_GDS)
