# Project checks beside sign-off

.PHONY: check-scan-part check-scan-top check-xprop check-flat-timing check-idle-power clock-power

# Scan shift through every chain of a level's final netlist
check-scan-part:
	python3 scripts/check_scan.py part

check-scan-top:
	python3 scripts/check_scan.py top

# No unknown control output after reset, in Icarus
check-xprop:
	python3 scripts/check_xprop.py

# Top and partitions timed flat, every corner and mode
check-flat-timing:
	python3 scripts/check_flat_timing.py

# Standard-cell power in IDLE and in SOUND without traffic against full load
check-idle-power:
	python3 scripts/check_power.py

# Hold lost from global route, and from the ECO stage's extraction, to sign-off's extraction, fast
# corner alone (a measurement for the margins, not a check). Needs both levels' sign-off runs in build/signoff.
HOLD_GAP_DIR = build/hold_gap
FAST_CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_FAST = $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*P_512x32_c2_bm_bist_fast_1p32V_m55C.lib)
PART_BASE = build/part/results/ihp-sg13g2/tmb_part/base
TOP_BASE = build/top/results/ihp-sg13g2/tmb_top/base
# The ECO stage's extraction of the routed layout before its edits, at the fast corner's capacitance
PART_ECO_SPEF = build/part/objects/ihp-sg13g2/tmb_part/base/6_eco_0p88C.spef
TOP_ECO_SPEF = build/top/objects/ihp-sg13g2/tmb_top/base/6_eco_0p88C.spef
.PHONY: hold-gap
hold-gap:
	mkdir -p $(HOLD_GAP_DIR)
	set -e; for view in grt:$(PART_BASE)/5_1_grt.odb: eco:$(PART_BASE)/5_route.odb:$(PART_ECO_SPEF) \
	    signoff:$(PART_BASE)/6_final.odb:build/signoff/tmb_part/parasitics/fast_1p32V_m40C.spef; do \
	  name=$${view%%:*}; rest=$${view#*:}; odb=$${rest%%:*}; spef=$${rest#*:}; \
	  HOLD_ODB=$$odb HOLD_SPEF=$$spef HOLD_LIBS="$(FAST_CELLS) $(SRAM_FAST)" HOLD_SDC=$(abspath constraints/tmb_part.sdc) \
	    HOLD_OUT=$(HOLD_GAP_DIR)/part_$$name.txt openroad -exit -no_init -no_splash -threads 4 scripts/hold_gap.tcl \
	    > $(HOLD_GAP_DIR)/part_$$name.log 2>&1; tail -n 1 $(HOLD_GAP_DIR)/part_$$name.log; \
	done
	set -e; for view in grt:$(TOP_BASE)/5_1_grt.odb: eco:$(TOP_BASE)/5_route.odb:$(TOP_ECO_SPEF) \
	    signoff:$(TOP_BASE)/6_final.odb:build/signoff/tmb_top/parasitics/fast_1p32V_m40C.spef; do \
	  name=$${view%%:*}; rest=$${view#*:}; odb=$${rest%%:*}; spef=$${rest#*:}; \
	  TOP_FUNC_SDC=$(abspath constraints/tmb_top_func.sdc) HOLD_ODB=$$odb HOLD_SPEF=$$spef \
	    HOLD_LIBS="$(FAST_CELLS) $(abspath build/part/views/tmb_part_fast.lib)" HOLD_SDC=$(abspath constraints/tmb_top_flow.sdc) \
	    HOLD_OUT=$(HOLD_GAP_DIR)/top_$$name.txt openroad -exit -no_init -no_splash -threads 4 scripts/hold_gap.tcl \
	    > $(HOLD_GAP_DIR)/top_$$name.log 2>&1; tail -n 1 $(HOLD_GAP_DIR)/top_$$name.log; \
	done
	for level in part top; do for view in grt eco; do echo "hold-gap: $$level, $$view to sign-off"; \
	  python3 scripts/hold_gap.py $(HOLD_GAP_DIR)/$${level}_$$view.txt $(HOLD_GAP_DIR)/$${level}_signoff.txt || exit 1; \
	done; done

# Clock power by part of the tree at both levels, from the idle-power check's sessions (estimate)
clock-power:
	python3 scripts/clock_power.py

# The kit's antenna rule on each level's GDS, with the metal and gates inside the memories and
# partitions, which sign-off's check_antennas does not see; a driver or diode protects a gate
# only from the layer that joins it (scripts/antenna_gds.py). About half an hour a level.
.PHONY: check-antenna-part check-antenna-top
ANTENNA_THREADS ?= 4
check-antenna-part:
	python3 scripts/antenna_gds.py --gds $(PART_BASE)/6_final.gds --top tmb_part \
	  --out build/antenna/tmb_part --threads $(ANTENNA_THREADS)

check-antenna-top:
	python3 scripts/antenna_gds.py --gds $(TOP_BASE)/6_final.gds --top tmb_top \
	  --out build/antenna/tmb_top --threads $(ANTENNA_THREADS)
