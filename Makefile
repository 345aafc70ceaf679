# Menard-CMP build

BUILD ?= build
PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 4

export TMPDIR := /tmp

.PHONY: help model cases bench bench-lane bench-top mutants coverage ci ci-function ci-layout ci-top-early signoff clean

help:
	@echo "make ci        checks that CI runs (bench, mutants, coverage, early constraints, lane placement, ECO function)"
	@echo "make model     reference model self-check, with its failure demonstration"
	@echo "make cases     regenerate tests/cases from the reference model"
	@echo "make bench     both testbenches through signoff"
	@echo "make signoff   every level from a clean checkout, then the whole sign-off"

# Reference model
model:
	$(PYTHON) model/menard_model.py check
	$(PYTHON) model/menard_model.py check --inject-fault

cases:
	$(PYTHON) model/menard_model.py cases

# Testbenches on RTL
bench: bench-lane bench-top

bench-lane:
	$(SIGNOFF) run signoff/menard_lane.toml --only lock,design,bench --out $(BUILD)/signoff/bench-lane

bench-top:
	$(SIGNOFF) run signoff/menard_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench-top

mutants:
	$(SIGNOFF) run signoff/menard_lane.toml --only mutants -j $(THREADS) --out $(BUILD)/signoff/mutants-lane
	$(SIGNOFF) run signoff/menard_top.toml --only mutants -j $(THREADS) --out $(BUILD)/signoff/mutants-top

coverage:
	$(SIGNOFF) run signoff/menard_lane.toml --only coverage -j $(THREADS) --out $(BUILD)/signoff/coverage-lane
	$(SIGNOFF) run signoff/menard_top.toml --only coverage -j $(THREADS) --out $(BUILD)/signoff/coverage-top

# Stage stamps
# A stage depends on the stamp of its inputs, which holds their sha256 and the
# settings named, and is rewritten only when that text changes. New file dates
# from a fresh checkout thus rerun nothing. The stamp's recipe starts with + so
# that make -n, -q and -t run it too; make -n then lists only the first stage
# of a chain that would rerun. A stamp keeps the inputs last seen, not those of
# the last build, so an input changed and restored before a build still reruns
# its stage once.
stage_stamp = sh scripts/stage_inputs.sh $@ $(foreach name,$(1),--setting '$(name)=$($(name))') $(filter-out FORCE,$^)

FORCE:

include flow/lane.mk
include flow/top.mk
include flow/signoff.mk
include flow/eco.mk
include flow/lane_eco.mk

# Continuous integration
ci:
	$(MAKE) model
	$(MAKE) ci-function
	$(MAKE) coverage
	$(MAKE) -j2 ci-layout ci-eco
	@echo "ci: every check passed"

# The lane's placement and the top's early run beside the ECO'd design's checks
ci-layout:
	$(MAKE) lane-ci
	$(MAKE) ci-top-early

ci-function:
	$(SIGNOFF) run signoff/menard_lane.toml --only lock,design,bench,mutants -j 8 --out $(BUILD)/signoff/ci-lane
	$(SIGNOFF) run signoff/menard_top.toml --only lock,design,bench,mutants -j 8 --out $(BUILD)/signoff/ci-top

# The top's scan outputs are tied low until placement stitches the chains, so
# the early run reads the placed top, where the scan port exceptions match.
ci-top-early: $(BUILD)/menard_top/3_place.odb
	$(SIGNOFF) run signoff/menard_top.toml --early $(BUILD)/menard_top/3_place.odb --out $(BUILD)/signoff/menard_top.early

# Every level to GDS, then the whole sign-off and the project's own scripts
# The lane's sign-off runs beside the top's flow, and the scripts that read
# no sign-off output run beside the top's sign-off. The thread counts keep
# both pairs within the machine's 15 cores.
SIGNOFF_LANE_JOBS ?= 6
SIGNOFF_TOP_JOBS ?= 10

# Give SIGNOFF_RECORD=--record on the first whole run after a change that
# moves the main figures, and commit runs/signoff.csv that it writes.
SIGNOFF_RECORD ?=
SIGNOFF_RUN_LOG = $(BUILD)/signoff_run.txt
signoff_step = echo "$$(date -u +%FT%TZ) $(1)" | tee -a $(SIGNOFF_RUN_LOG)

signoff:
	@mkdir -p $(BUILD)/signoff
	@rm -f $(SIGNOFF_RUN_LOG)
	@$(call signoff_step,start at commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown) $(SIGNOFF_RECORD))
	$(MAKE) lane-final lane-abstract
	@$(call signoff_step,lane built)
	@status=0; \
	( $(SIGNOFF) run signoff/menard_lane.toml -j $(SIGNOFF_LANE_JOBS) $(SIGNOFF_RECORD) > $(BUILD)/signoff/menard_lane.txt 2>&1; \
	  echo $$? > $(BUILD)/signoff/menard_lane.status ) & \
	$(MAKE) top-final || status=1; \
	$(call signoff_step,top built); \
	wait; \
	tail -1 $(BUILD)/signoff/menard_lane.txt; \
	[ "$$(cat $(BUILD)/signoff/menard_lane.status)" = 0 ] || status=1; \
	$(call signoff_step,lane signed off); \
	( $(SIGNOFF) run signoff/menard_top.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_RECORD) > $(BUILD)/signoff/menard_top.txt 2>&1; \
	  echo $$? > $(BUILD)/signoff/menard_top.status ) & \
	$(MAKE) -k so-scan so-fourstate so-clock-slew so-tm2 so-loops || status=1; \
	wait; \
	tail -1 $(BUILD)/signoff/menard_top.txt; \
	[ "$$(cat $(BUILD)/signoff/menard_top.status)" = 0 ] || status=1; \
	$(call signoff_step,top signed off); \
	$(MAKE) -k so-flat so-figures || status=1; \
	$(call signoff_step,scripts done with status $$status); \
	exit $$status

clean:
	rm -rf $(BUILD)/*
