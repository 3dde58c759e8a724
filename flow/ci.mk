# Continuous integration and sign-off targets

CI_OUT := $(CURDIR)/build/ci
PART_PLACED = $(CURDIR)/build/part/results/ihp-sg13g2/tmb_part/base/3_place.odb
TOP_SYNTH = $(CURDIR)/build/top/results/ihp-sg13g2/tmb_top/base/1_2_yosys.v
SIGNOFF_CORES ?= 8

.PHONY: ci ci-stages ci-model ci-function ci-bench ci-part-place ci-part-layout ci-early ci-floorplan sky130-synth sky130-sta
.PHONY: ci-bench-both ci-bench-random ci-bench-fail ci-antenna

# Independent stages run side by side, each stage's output kept together
ci:
	$(MAKE) --no-print-directory -j5 -O ci-stages
	@echo "ci: 8 passed, 0 failed"

ci-stages: ci-model ci-function ci-bench ci-part-place ci-part-layout ci-floorplan ci-early ci-antenna

# Model self-test and the committed cases against a fresh generation
ci-model:
	@echo "ci: model self-test"
	python3 -m model.selftest
	@echo "ci: test cases regenerated and compared with the committed ones"
	python3 -m model.gen_cases
	git diff --exit-code --stat -- tests/cases
	test -z "$$(git status --porcelain -- tests/cases)"

# Lock, design and bench at every level
# The bench reads the test cases, so it waits for their regeneration.
CI_LEVELS := tmb_part tmb_top tmb_sky130
ci-function: $(addprefix ci-function-,$(CI_LEVELS))

ci-function-%: ci-model
	@echo "ci: signoff function checks of $*"
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/$*

CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

# The project's bench script: the runs that only it makes (the partition gate check reaches
# inside the top), equal cycle counts on both mappings, and test=ahb from ten random starts
ci-bench: ci-bench-both ci-bench-random ci-bench-fail

ci-bench-both: ci-model
	@echo "ci: bench on both mappings"
	BENCH_WORK=$(CI_OUT)/bench scripts/run_bench.sh both "+test=workload" "+test=gaps" "+test=restart"

ci-bench-random: ci-model
	@echo "ci: bench from random starts"
	BENCH_WORK=$(CI_OUT)/bench scripts/run_bench.sh random

# Reuses the ihp build of ci-bench-both
ci-bench-fail: ci-bench-both
	@echo "ci: the bench script must fail on a run that fails"
	! SKIP_BUILD=1 BENCH_WORK=$(CI_OUT)/bench scripts/run_bench.sh ihp "+test=no_such_test" > $(CI_OUT)/bench_fail.log 2>&1
	grep "some runs fail" $(CI_OUT)/bench_fail.log

# The GDS antenna check on three small layouts of its own test: it must fail on a gate with no
# diode and on one whose diode joins only above the long wire, and pass when the diode joins on Metal1
ci-antenna:
	@echo "ci: GDS antenna check on its test layouts"
	python3 scripts/antenna_gds_test.py $(CI_OUT)/antenna_test

# Partition through placement, one ORFS stage at a time
ci-part-place:
	@echo "ci: partition flow through placement"
	$(MAKE) -j1 part-place

# Placed partition: legal macros and a connected grid
ci-part-layout: ci-part-place
	@echo "ci: placement, macros and grid of the placed partition"
	signoff run signoff/tmb_part.toml -j $(SIGNOFF_CORES) --only placement,macros,grid -D odb=$(PART_PLACED) --out $(CI_OUT)/tmb_part.placed

# Floorplan and scan targets on the placed partition
ci-floorplan: ci-part-place
	@echo "ci: floorplan and scan targets"
	openroad -python -exit -no_splash scripts/check_floorplan.py -- --odb $(PART_PLACED) --config flow/tmb_part/config.mk
	@echo "ci: the floorplan check must fail on a clock gate whose SCE is off scan_en"
	mkdir -p $(CI_OUT)
	openroad -python -exit -no_splash scripts/damage_placed.py -- --odb $(PART_PLACED) --out $(CI_OUT)/damaged.odb
	! openroad -python -exit -no_splash scripts/check_floorplan.py -- --odb $(CI_OUT)/damaged.odb --config flow/tmb_part/config.mk > $(CI_OUT)/damaged.log 2>&1
	grep "FAIL SCE of all" $(CI_OUT)/damaged.log

# Constraints of every level before routing
ci-early: ci-part-place sky130-synth
	@echo "ci: early sign-off of the partition"
	signoff run signoff/tmb_part.toml -j $(SIGNOFF_CORES) --early $(PART_PLACED) --out $(CI_OUT)/tmb_part.early
	$(MAKE) -j1 top-synth
	@echo "ci: early sign-off of the top"
	signoff run signoff/tmb_top.toml -j $(SIGNOFF_CORES) --early $(TOP_SYNTH) --out $(CI_OUT)/tmb_top.early
	@echo "ci: early sign-off of the sky130 reference"
	signoff run signoff/tmb_sky130.toml -j $(SIGNOFF_CORES) --early build/sky130/tmb_top.v --out $(CI_OUT)/tmb_sky130.early

# sky130 reference synthesis and timing
sky130-synth: build/sky130/tmb_top.v

build/sky130/tmb_top.v: $(wildcard rtl/*.sv rtl/part/*.sv rtl/top/*.sv rtl/tech/sky130/*.sv) flow/tmb_sky130/synth.tcl
	@echo "sky130: synthesis"
	mkdir -p build/sky130
	SKY130_OUT=build/sky130 TMPDIR=/tmp yosys -q -l build/sky130/synth.log -c flow/tmb_sky130/synth.tcl

sky130-sta: sky130-synth
	@echo "sky130: timing at ss, 1.60 V, 100 C"
	SKY130_OUT=build/sky130 openroad -no_splash -exit -threads 4 flow/tmb_sky130/sta.tcl

# Every level from a clean checkout to GDS, then sign-off and the project's checks.
# It takes hours, so it runs outside CI. Steps run side by side where their inputs allow
# (make -j3 below: the partition's sign-off beside the top's layout, the checks beside the
# top's sign-off). Every step runs even after a failure: each writes its log and its status
# to build/signoff_steps, and the target fails at the end if any step did.
SIGNOFF_STEPS := part-final part-views part-signoff check-utilization check-scan-part \
	top-final top-signoff top-checks check-scan-top check-xprop check-flat-timing check-idle-power \
	sky130-sta sky130-signoff handoff check-handoff check-antenna-part check-antenna-top
SIGNOFF_STEP_DIR := $(CURDIR)/build/signoff_steps

.PHONY: signoff signoff-steps $(addprefix step-,$(SIGNOFF_STEPS))
signoff:
	rm -rf $(SIGNOFF_STEP_DIR)
	mkdir -p $(SIGNOFF_STEP_DIR)
	$(MAKE) --no-print-directory -j3 signoff-steps
	@cd $(SIGNOFF_STEP_DIR) && for step in $(SIGNOFF_STEPS); do \
	  if [ ! -f $$step.status ]; then echo "signoff: $$step did not run"; echo missing > $$step.status; fi; \
	  echo "signoff: $$step $$(cat $$step.status)"; \
	done
	@failed=$$(cd $(SIGNOFF_STEP_DIR) && grep -L '^pass$$' *.status | sed 's/\.status$$//' | tr '\n' ' '); \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in $$failed"; exit 1; fi; \
	echo "signoff: PASS"

signoff-steps: $(addprefix step-,$(SIGNOFF_STEPS))

# Order between the steps
step-part-views: step-part-final
step-part-signoff step-top-final: step-part-views
step-check-utilization step-check-scan-part: step-part-final
# After the views, so that the top's flow, earlier in the list, takes the first free job
step-check-antenna-part: step-part-views
step-top-signoff: step-top-final step-part-signoff
step-top-checks step-check-scan-top step-check-xprop step-check-antenna-top: step-top-final
step-check-flat-timing: step-top-signoff step-part-signoff
# The power check reads sign-off's netlists and typical SPEF, which a running sign-off empties
step-check-idle-power: step-top-signoff step-part-signoff
step-sky130-signoff: step-sky130-sta
step-handoff: step-top-signoff step-part-signoff
step-check-handoff: step-handoff

# Each step records its status instead of stopping the others
$(addprefix step-,$(SIGNOFF_STEPS)): step-%:
	@echo "signoff: $* started $$(date +%H:%M:%S)"
	@if $(MAKE) -j1 --no-print-directory $* SIGNOFF_RECORD=--record > $(SIGNOFF_STEP_DIR)/$*.log 2>&1; \
	then echo pass > $(SIGNOFF_STEP_DIR)/$*.status; else echo FAIL > $(SIGNOFF_STEP_DIR)/$*.status; fi
	@echo "signoff: $* $$(cat $(SIGNOFF_STEP_DIR)/$*.status) $$(date +%H:%M:%S)"

# The partition's utilization outside the macros at its final layout, with the floorplan check
.PHONY: check-utilization sky130-signoff
check-utilization:
	openroad -python -exit -no_splash scripts/check_floorplan.py -- \
	  --odb build/part/results/ihp-sg13g2/tmb_part/base/6_final.odb --config flow/tmb_part/config.mk

# The reference is synthesised only, so the checks that read a layout stay out
sky130-signoff:
	signoff run signoff/tmb_sky130.toml -j $(SIGNOFF_CORES) --only design,size,bench,coverage,mutants

# Reduced layout pictures for the documents, from the flows' own pictures
.PHONY: doc-images
doc-images:
	convert build/top/routed.png -resize 900x doc/images/tmb_top_routed.png
	convert build/top/placed.png -resize 900x doc/images/tmb_top_placed.png
	convert build/part/tmb_part_base_6_final.png -resize 400x doc/images/tmb_part_routed.png
	convert build/part/tmb_part_base_3_place.png -resize 400x doc/images/tmb_part_placed.png
