# Top level tmb_top, synthesis to placement

TOP_BUILD ?= $(abspath build/top)
TOP_FLOW := $(abspath flow/tmb_top)
TOP_RESULTS = $(TOP_BUILD)/results/ihp-sg13g2/tmb_top/base
TOP_CORES ?= 4

# Partition database the views come from, the latest stage that exists
PART_VARIANT ?= base
PART_RESULTS ?= $(abspath build/part)/results/ihp-sg13g2/tmb_part/$(PART_VARIANT)
PART_STAGES = 6_final 4_cts 3_place 2_floorplan 2_1_floorplan
PART_ODB ?= $(firstword $(wildcard $(PART_STAGES:%=$(PART_RESULTS)/%.odb)))
PART_SDC ?= $(PART_ODB:.odb=.sdc)

TOP_VERILOG_FILES ?= $(abspath rtl/tmb_pkg.sv rtl/tech/ihp/tmb_sync.sv $(wildcard rtl/top/*.sv))

TOP_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
	WORK_HOME=$(TOP_BUILD) TOP_BUILD=$(TOP_BUILD) NUM_CORES=$(TOP_CORES) \
	TOP_VERILOG_FILES="$(TOP_VERILOG_FILES)"

.PHONY: top-views top-synth top-floorplan top-place

# Partition views, one corner per session
$(TOP_BUILD)/views/tmb_part.lef: $(PART_ODB) $(PART_SDC) $(TOP_FLOW)/part_views.tcl
	@test -n "$(PART_ODB)" || { echo "top-views: no partition database under $(PART_RESULTS)"; exit 1; }
	mkdir -p $(TOP_BUILD)/views
	for corner in slow typ fast; do \
	  CORNER=$$corner VIEWS_DIR=$(TOP_BUILD)/views PART_ODB=$(PART_ODB) PART_SDC=$(PART_SDC) \
	    openroad -exit -no_init -threads $(TOP_CORES) -log $(TOP_BUILD)/views/part_views_$$corner.log $(TOP_FLOW)/part_views.tcl || exit 1; \
	done

top-views: $(TOP_BUILD)/views/tmb_part.lef

# Outline from the partition abstract
$(TOP_BUILD)/floorplan/floorplan.mk: $(TOP_BUILD)/views/tmb_part.lef $(TOP_FLOW)/floorplan.py
	python3 $(TOP_FLOW)/floorplan.py --lef $< --out $(TOP_BUILD)/floorplan

top-synth: $(TOP_BUILD)/floorplan/floorplan.mk
	$(TOP_ORFS) synth
	ln -sf $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v

top-floorplan: top-synth
	$(TOP_ORFS) floorplan
	ln -sf $(TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD)/floorplan.odb

top-place: top-floorplan
	$(TOP_ORFS) place
	ln -sf $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/placed.odb
	for mode in func shift; do for corner in slow fast; do \
	  TOP_ODB=$(TOP_RESULTS)/3_place.odb TOP_MODE=$$mode TOP_CORNER=$$corner TOP_MODE_SDC=$(abspath constraints/tmb_top_$$mode.sdc) \
	  TOP_VIEWS=$(TOP_BUILD)/views openroad -exit -no_init -threads $(TOP_CORES) $(TOP_FLOW)/report_timing.tcl \
	    > $(TOP_BUILD)/place_timing_$${mode}_$$corner.rpt 2>&1; \
	done; done
	grep -h '^report_timing:' $(TOP_BUILD)/place_timing_*.rpt
	TOP_ODB=$(TOP_RESULTS)/3_place.odb TOP_IMAGE=$(TOP_BUILD)/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash $(TOP_FLOW)/image.tcl > $(TOP_BUILD)/image.log 2>&1
