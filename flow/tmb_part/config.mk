# Partition flow settings

export PART_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(PART_FLOW)/../..)
export FLOW_ROOT := $(PROJECT_ROOT)/flow
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BANK := RM_IHPSG13_2P_512x32_c2_bm_bist
LOADING := RM_IHPSG13_1P_512x32_c2_bm_bist

export DESIGN_NAME = tmb_part
export DESIGN_NICKNAME = tmb_part
export PLATFORM = ihp-sg13g2

# Sources
# PART_STUB=1 builds the port-only stub kept under build/part_stub.
PART_RTL = $(PROJECT_ROOT)/rtl/tmb_pkg.sv $(wildcard $(PROJECT_ROOT)/rtl/tech/ihp/*.sv)
ifeq ($(PART_STUB),1)
  PART_RTL += $(PROJECT_ROOT)/build/part_stub/tmb_part.sv
else
  PART_RTL += $(sort $(wildcard $(PROJECT_ROOT)/rtl/part/*.sv))
endif
export VERILOG_FILES = $(PART_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/tmb_part.sdc
export PART_SDC = $(SDC_FILE)

# Memories
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(BANK).lef $(SRAM_DIR)/lef/$(LOADING).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(BANK).gds $(SRAM_DIR)/gds/$(LOADING).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(LOADING)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(BANK)_fast_1p32V_m55C.lib $(SRAM_DIR)/lib/$(LOADING)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(BANK)_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(LOADING)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners
# Synthesis maps against the slow corner, where the clock is signed off.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Threads
export NUM_CORES = 8

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export CLOCK_GATE_MIN_FLOPS = 4

# Floorplan
export PART_WIDTH = 905.28
export PART_HEIGHT = 1462.86
export DIE_AREA = 0 0 $(PART_WIDTH) $(PART_HEIGHT)
export CORE_AREA = 17.76 18.9 $(shell echo "$(PART_WIDTH) - 17.76" | bc) $(shell echo "$(PART_HEIGHT) - 18.9" | bc)
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(PART_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(PART_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(PART_FLOW)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PART_FLOW)/macros.tcl
export PART_MACRO_HALO = 10
export MACRO_PLACE_HALO = $(PART_MACRO_HALO) $(PART_MACRO_HALO)
export POST_MACRO_PLACE_TCL = $(PART_FLOW)/halos.tcl
export PDN_TCL = $(PART_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PART_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PART_FLOW)/post_detail_place.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The optimizer after detailed placement left 178 overlaps and 205 off-site cells beside the rotated
# memories, so it stays off.
export ENABLE_DPO = 0
# The write clocks of the banks arrive up to 0.4 ns after the registers that drive them, and the
# extracted layout read hold 0.09 to 0.14 ns worse than global routing did, so repair aims above that.
export HOLD_SLACK_MARGIN = 0.15
export SETUP_SLACK_MARGIN = 0.0

# Clock tree
# Small buffers only, since buf_16 chains were most of the idle clock power. The spacing is the
# optimum repeater distance of a buf_4 or buf_8 on the clock wire's RC (about 200 um).
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
# No dummy loads: they balanced nothing that sign-off sees and ran in every cycle.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
	-sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
	-buf_list "$(CTS_BUF_LIST)"
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PART_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(PART_FLOW)/post_cts.tcl
# Buffer spacing of the line that carries the clock from the pin to the north sinks (pre_cts.tcl)
export PART_CLOCK_RUN = 250
# Leaf buffers become buf_4 where no clock pin then sees more than this (ns, slow corner,
# placement parasitics); sign-off allows 150 ps at the typical corner, about 0.2 ns slow.
export PART_LEAF_SLEW = 0.16
export PART_READ_ADVANCE = 0.3
export PART_READ_INPUT_SLACK = 1.0
# Sign-off counts more port registers than post_cts.tcl finds within a few cells of a port, and
# their mean arrival read 0.3 to 0.4 ns earlier (2.886 ns against 3.2 to 3.3 ns at the slow corner).
# The ungated registers aim 0.3 ns before the flow's own mean, inside the 0.5 ns band of both.
export PART_UNGATED_ADVANCE = 0.3

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(PART_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PART_FLOW)/post_global_route.tcl

# Fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Final
export POST_DENSITY_FILL_TCL = $(PART_FLOW)/eco_hold.tcl
# Sign-off read fast-corner hold 0.071 ns below this stage's own figure after the reroute
# (run part_signoff_3), so the margin covers that gap with about 0.05 ns to spare.
export PART_ECO_HOLD_MARGIN = 0.12
# Sign-off read a bank input at 0.609 ns (A_DIN[26], run tree_revision_1, limit 0.595 ns) that
# this stage had left unsplit below 0.53 ns, at least 15% above its figure, so inputs over
# 0.48 ns are split.
export PART_ECO_MACRO_SLEW = 0.48
# Setup is repaired below this slack, on sign-off's slow-corner capacitance (flow/corner_rc.tcl),
# before and after the hold buffers. The reroute that follows moved the top's worst enable path
# by 0.06 ns (run tree_revision_1), and the partition's path from cfg_wr to the root-gate enable
# flop by at least 0.15 ns (this stage's worst setup +0.13 ns after hold repair, sign-off -0.022
# ns, run antenna_1, first pass), so the margin is the top's 0.3 ns.
export PART_ECO_SETUP_MARGIN = 0.3
# Antenna repair within a margin of the limit (eco_hold.tcl): none here, since the kit's rule on the
# partition's GDS, with the memories inside, found no net over the limit in either pass of run
# antenna_1; the top uses 10%.
export PART_ECO_ANTENNA_MARGIN = 0
export PART_FILL_CELLS = $(FILL_CELLS)
