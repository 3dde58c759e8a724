# Hand-off views from the signed-off databases

HANDOFF_BUILD ?= $(CURDIR)/build
HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_CHECKS ?= $(CURDIR)/build/checks/handoff
HANDOFF_JOBS ?= 4
HANDOFF_PART_CONFIG ?= signoff/tmb_part.toml
HANDOFF_TOP_CONFIG ?= signoff/tmb_top.toml
HANDOFF_LEVELS = --build $(HANDOFF_BUILD) --part-config $(HANDOFF_PART_CONFIG) --top-config $(HANDOFF_TOP_CONFIG) \
	--part-define variant=$(PART_VARIANT) --top-define variant=$(TOP_VARIANT)
HANDOFF_CELLS = --cell tmb_part=4 --cell RM_IHPSG13_2P_512x32_c2_bm_bist=16 --cell RM_IHPSG13_1P_512x32_c2_bm_bist=4

.PHONY: handoff check-handoff
handoff:
	python3 scripts/handoff.py $(HANDOFF_LEVELS) --out $(HANDOFF_DIR) --jobs $(HANDOFF_JOBS)

# Views and plain SDC timed against sign-off and the GDS counted. The count is also shown failing
# on a top with one partition removed, and the SDC check on files with a source line, a procedure
# and a variable.
HANDOFF_PLAIN = $(HANDOFF_DIR)/tmb_part_func_slow.sdc

check-handoff:
	mkdir -p $(HANDOFF_CHECKS)
	python3 scripts/handoff_check.py $(HANDOFF_LEVELS) --handoff $(HANDOFF_DIR) --work $(HANDOFF_CHECKS) --jobs $(HANDOFF_JOBS)
	@echo "check-handoff: the plain SDC check must fail on a hand-off SDC with a source line"
	sed '1a source /opt/signoff/sdc.tcl' $(HANDOFF_PLAIN) > $(HANDOFF_CHECKS)/with_source.sdc
	! python3 scripts/handoff_check.py --plain $(HANDOFF_CHECKS)/with_source.sdc > $(HANDOFF_CHECKS)/with_source.log 2>&1
	grep 'with_source.sdc line 2: source is not an SDC command' $(HANDOFF_CHECKS)/with_source.log
	@echo "check-handoff: the plain SDC check must fail on a procedure and on a variable"
	sed -e '1a proc budget {} { return 5.217 }' -e 's/-max 5\.217 /-max [budget] /' $(HANDOFF_PLAIN) \
	  > $(HANDOFF_CHECKS)/with_proc.sdc
	! python3 scripts/handoff_check.py --plain $(HANDOFF_CHECKS)/with_proc.sdc > $(HANDOFF_CHECKS)/with_proc.log 2>&1
	grep 'proc is not an SDC command' $(HANDOFF_CHECKS)/with_proc.log
	grep 'calls budget' $(HANDOFF_CHECKS)/with_proc.log
	sed -e '1a set budget 5.217' -e 's/-max 5\.217 /-max $$budget /' $(HANDOFF_PLAIN) > $(HANDOFF_CHECKS)/with_variable.sdc
	! python3 scripts/handoff_check.py --plain $(HANDOFF_CHECKS)/with_variable.sdc > $(HANDOFF_CHECKS)/with_variable.log 2>&1
	grep 'set is not an SDC command' $(HANDOFF_CHECKS)/with_variable.log
	grep 'reads a Tcl variable' $(HANDOFF_CHECKS)/with_variable.log
	@echo "check-handoff: handoff_gds.py must fail on the top GDS with one partition removed"
	$(PYTHON_EXE) scripts/handoff_damage.py --gds $(HANDOFF_DIR)/tmb_top.gds --top tmb_top --cell tmb_part \
	  --out $(HANDOFF_CHECKS)/part_removed.gds
	! $(PYTHON_EXE) scripts/handoff_gds.py --gds $(HANDOFF_CHECKS)/part_removed.gds --top tmb_top $(HANDOFF_CELLS) \
	  > $(HANDOFF_CHECKS)/part_removed.log 2>&1
	grep 'handoff_gds: FAIL' $(HANDOFF_CHECKS)/part_removed.log
	rm -f $(HANDOFF_CHECKS)/part_removed.gds
