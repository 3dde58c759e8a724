# Top level tmb_top, synthesis to sign-off

TOP_BUILD ?= $(abspath build/top)
TOP_FLOW := $(abspath flow/tmb_top)
TOP_VARIANT ?= base
TOP_RESULTS = $(TOP_BUILD)/results/ihp-sg13g2/tmb_top/$(TOP_VARIANT)
TOP_REPORTS = $(TOP_BUILD)/reports/ihp-sg13g2/tmb_top/$(TOP_VARIANT)
TOP_LOGS = $(TOP_BUILD)/logs/ihp-sg13g2/tmb_top/$(TOP_VARIANT)
TOP_CORES ?= 4
TOP_SIGNOFF_CORES ?= 8

# Partition database the views come from, the latest stage that exists
PART_VARIANT ?= base
PART_RESULTS ?= $(abspath build/part)/results/ihp-sg13g2/tmb_part/$(PART_VARIANT)
PART_STAGES = 6_final 5_route 4_cts 3_place 2_floorplan 2_1_floorplan
PART_ODB ?= $(firstword $(wildcard $(PART_STAGES:%=$(PART_RESULTS)/%.odb)))
PART_SDC ?= $(PART_ODB:.odb=.sdc)

# Partition views, the routed partition's own once they exist
PART_FINAL_VIEWS := $(abspath build/part/views)
TOP_VIEWS ?= $(if $(wildcard $(PART_FINAL_VIEWS)/tmb_part.lef),$(PART_FINAL_VIEWS),$(TOP_BUILD)/views)
PART_GDS ?= $(abspath build/part)/results/ihp-sg13g2/tmb_part/base/6_final.gds

TOP_VERILOG_FILES ?= $(abspath rtl/tmb_pkg.sv rtl/tech/ihp/tmb_sync.sv rtl/tech/ihp/tmb_clock_gate.sv $(wildcard rtl/top/*.sv))

TOP_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
	WORK_HOME=$(TOP_BUILD) FLOW_VARIANT=$(TOP_VARIANT) TOP_BUILD=$(TOP_BUILD) NUM_CORES=$(TOP_CORES) \
	TOP_VIEWS=$(TOP_VIEWS) PART_GDS=$(PART_GDS) TOP_VERILOG_FILES="$(TOP_VERILOG_FILES)"

.PHONY: top-views top-synth top-fault-netlist top-floorplan top-place top-cts top-grt top-route top-final top-signoff
.PHONY: top-clock top-clock-power top-checks top-image top-orfs-%

# Timing of a stage, each mode and corner in a session of its own
define top_timing
	mkdir -p $(TOP_REPORTS)
	for mode in func shift; do for corner in slow fast; do \
	  TOP_ODB=$(TOP_RESULTS)/$(1).odb TOP_MODE=$$mode TOP_CORNER=$$corner TOP_MODE_SDC=$(abspath constraints/tmb_top_$$mode.sdc) \
	  TOP_VIEWS=$(TOP_VIEWS) openroad -exit -no_init -threads $(TOP_CORES) $(TOP_FLOW)/report_timing.tcl \
	    > $(TOP_REPORTS)/$(2)_timing_$${mode}_$$corner.rpt 2>&1 || exit 1; \
	done; done
	grep -h '^report_timing:' $(TOP_REPORTS)/$(2)_timing_*.rpt
endef

# Partition views, one corner per session
$(TOP_BUILD)/views/tmb_part.lef: $(PART_ODB) $(PART_SDC) $(TOP_FLOW)/part_views.tcl
	@test -n "$(PART_ODB)" || { echo "top-views: no partition database under $(PART_RESULTS)"; exit 1; }
	mkdir -p $(TOP_BUILD)/views
	for corner in slow typ fast; do \
	  CORNER=$$corner VIEWS_DIR=$(TOP_BUILD)/views PART_ODB=$(PART_ODB) PART_SDC=$(PART_SDC) \
	    openroad -exit -no_init -threads $(TOP_CORES) -log $(TOP_BUILD)/views/part_views_$$corner.log $(TOP_FLOW)/part_views.tcl || exit 1; \
	done

top-views: $(TOP_VIEWS)/tmb_part.lef

# Outline from the partition abstract
$(TOP_BUILD)/floorplan/floorplan.mk: $(TOP_VIEWS)/tmb_part.lef $(TOP_FLOW)/floorplan.py
	python3 $(TOP_FLOW)/floorplan.py --lef $< --out $(TOP_BUILD)/floorplan

top-synth: $(TOP_BUILD)/floorplan/floorplan.mk
	$(TOP_ORFS) synth
	ln -sf $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v

# Linked synthesis netlist as the final database, for sign-off's planted faults in crossings
top-fault-netlist: top-synth
	NETLIST=$(TOP_RESULTS)/1_2_yosys.v ODB_OUT=$(TOP_RESULTS)/6_final.odb TOP_VIEWS=$(TOP_VIEWS) \
	  openroad -exit -no_init -no_splash scripts/netlist_odb.tcl

top-floorplan: top-synth
	$(TOP_ORFS) floorplan
	ln -sf $(TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD)/floorplan.odb

top-place: top-floorplan
	$(TOP_ORFS) place
	ln -sf $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/placed.odb
	$(call top_timing,3_place,place)
	TOP_ODB=$(TOP_RESULTS)/3_place.odb TOP_IMAGE=$(TOP_BUILD)/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash $(TOP_FLOW)/image.tcl > $(TOP_BUILD)/image.log 2>&1

# Hold at the partition pins, once for each new tree, on the database that global routing reads
$(TOP_REPORTS)/partition_hold.log: $(TOP_RESULTS)/4_1_cts.odb
	TOP_ODB=$(TOP_RESULTS)/4_cts.odb TOP_VIEWS=$(TOP_VIEWS) TOP_SDC=$(abspath constraints/tmb_top_flow.sdc) \
	  TOP_FUNC_SDC=$(abspath constraints/tmb_top_func.sdc) openroad -exit -no_init -threads $(TOP_CORES) \
	  $(TOP_FLOW)/partition_hold.tcl > $@.tmp 2>&1
	mv $@.tmp $@
	grep '^partition_hold:' $@

top-cts: top-place
	$(TOP_ORFS) cts
	$(MAKE) --no-print-directory $(TOP_REPORTS)/partition_hold.log
	ln -sf $(TOP_RESULTS)/4_cts.odb $(TOP_BUILD)/cts.odb
	$(call top_timing,4_cts,cts)
	$(MAKE) --no-print-directory top-clock TOP_CLOCK_STAGE=4_cts

# Stop here when global routing overflows or misses timing by more than a repair can take back
top-grt: top-cts
	$(TOP_ORFS) grt
	grep -h -E 'GRT-0096|GRT-0012|overflow' $(TOP_LOGS)/5_1_grt.log | tail -4
	$(call top_timing,5_1_grt,grt)

top-route: top-grt
	$(TOP_ORFS) route
	ln -sf $(TOP_RESULTS)/5_route.odb $(TOP_BUILD)/routed.odb
	grep -h -E 'Number of violations|DRT-0198' $(TOP_LOGS)/5_2_route.log | tail -2

top-final: top-route
	@test -f $(PART_GDS) || { echo "top-final: no partition GDS at $(PART_GDS)"; exit 1; }
	$(TOP_ORFS) finish
	$(call top_timing,6_final,final)
	$(MAKE) --no-print-directory top-clock TOP_CLOCK_STAGE=6_final
	$(MAKE) --no-print-directory top-checks top-image

# Sign-off reads the partition views that the layout was made with
top-signoff:
	signoff run signoff/tmb_top.toml -j $(TOP_SIGNOFF_CORES) $(SIGNOFF_RECORD) -D variant=$(TOP_VARIANT) \
	  $(if $(filter $(PART_FINAL_VIEWS),$(TOP_VIEWS)),,-D part_views=$(TOP_VIEWS))

# Skew and insertion delay, one corner per session
TOP_CLOCK_STAGE ?= 6_final
top-clock:
	for corner in slow typ fast; do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) CORNERS=$$corner \
	    CLOCK_STAGE=$(TOP_CLOCK_STAGE) CLOCK_SDC=$(abspath constraints/tmb_top_func.sdc) \
	    RUN_LOG_NAME_STEM=top_clock_$(TOP_CLOCK_STAGE)_$$corner || exit 1; \
	done

# Clock tree power of a stage, every gate open, typical corner, placement parasitics (estimate)
top-clock-power:
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath scripts/clock_estimate.tcl) CORNERS=typ \
	  CLOCK_STAGE=$(TOP_CLOCK_STAGE) CLOCK_SDC=$(abspath constraints/tmb_top_func.sdc) \
	  CLOCK_CLASSES=$(TOP_REPORTS)/clock_classes_$(TOP_CLOCK_STAGE).txt RUN_LOG_NAME_STEM=top_clock_power_$(TOP_CLOCK_STAGE)

# TM2.bR and the channels on the final layout, each also shown failing on a bad input
TOP_CHECKS = $(TOP_REPORTS)/checks
top-checks:
	mkdir -p $(TOP_CHECKS)
	$(PYTHON_EXE) scripts/check_tm2.py --gds $(TOP_RESULTS)/6_final.gds --top tmb_top
	openroad -python -exit -no_splash scripts/check_channels.py -- --odb $(TOP_RESULTS)/6_final.odb
	@echo "top-checks: check_tm2.py must fail on two wide TopMetal2 lines 4 um apart"
	$(PYTHON_EXE) $(TOP_FLOW)/tm2_sample.py --out $(TOP_CHECKS)/tm2_close.gds
	! $(PYTHON_EXE) scripts/check_tm2.py --gds $(TOP_CHECKS)/tm2_close.gds --top tm2_close > $(TOP_CHECKS)/tm2_close.log 2>&1
	grep 'check_tm2: FAIL' $(TOP_CHECKS)/tm2_close.log
	@echo "top-checks: check_channels.py must fail with a partition moved 10 um east"
	openroad -python -exit -no_splash $(TOP_FLOW)/move_partition.py -- \
	  --odb $(TOP_RESULTS)/6_final.odb --instance u_part1 --dx 10 --out $(TOP_CHECKS)/moved.odb
	! openroad -python -exit -no_splash scripts/check_channels.py -- --odb $(TOP_CHECKS)/moved.odb > $(TOP_CHECKS)/moved.log 2>&1
	grep 'check_channels: FAIL' $(TOP_CHECKS)/moved.log

top-image:
	TOP_ODB=$(TOP_RESULTS)/6_final.odb TOP_IMAGE=$(TOP_BUILD)/routed.png TOP_IMAGE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash $(TOP_FLOW)/image.tcl > $(TOP_BUILD)/image.log 2>&1

top-orfs-%:
	$(TOP_ORFS) $*
