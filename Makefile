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
	@echo "make signoff   every level from a clean checkout, ECOs included, then the whole sign-off and the hand-off"
	@echo "make handoff   hand-off views of the post-ECO assembly and runs/handoff_manifest.rst"
	@echo "make handoff-fault  the hand-off timing check failing on a bad SDC"
	@echo "make so-antenna [SO_ASSEMBLY=eco] stricter antenna reading of the layouts"
	@echo "make top-gate-fault  the top flow's last check failing on a late clock at one FIFO entry"
	@echo "make top-gate-s13    the top flow's check failing on the database of run S13 (commit de175e3), built in build/s13"
	@echo "make top-round-loads a round on the second repair round of commit f6f1970, built in build/loads, clearing its two flop loads"
	@echo "make lane-eco-summary-fault  the lane ECO's timing table failing on a capacitance miss"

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
stage_stamp = sh scripts/stage_inputs.sh $@ $(foreach name,$(1),--setting '$(name)=$($(name))') $(2) $(filter-out FORCE,$^)

FORCE:

include flow/lane.mk
include flow/top.mk
include flow/signoff.mk
include flow/eco.mk
include flow/lane_eco.mk
include flow/top_eco.mk
include flow/handoff.mk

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

# Every level to GDS, ECOs included, the whole sign-off of all four
# configurations, the project's scripts on both assemblies, the release runs
# of the post-ECO pair and the hand-off
# Steps that do not depend on each other run side by side, in groups whose
# thread counts add up to at most the machine's 15 cores:
#   top flow 9, base lane sign-off 2, lane ECO and then its sign-off 4
#   base top sign-off 7, base scripts 4 (the antenna reading 2 of them), top
#   ECO and then its sign-off 4
#   base flat timing 2, scripts on the ECO'd assembly 4 (the antenna reading 2
#   of them), release runs 4 and 5
SIGNOFF_LANE_JOBS ?= 2
SIGNOFF_LANE_ECO_JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 7
SIGNOFF_TOP_ECO_JOBS ?= 4
SIGNOFF_RELEASE_LANE_JOBS ?= 4
SIGNOFF_RELEASE_TOP_JOBS ?= 5

# Give SIGNOFF_RECORD=--record on the first whole run after a change that
# moves the main figures, and commit runs/signoff.csv that it writes.
SIGNOFF_RECORD ?=
SIGNOFF_RUN_LOG = $(BUILD)/signoff_run.txt
signoff_step = echo "$$(date -u +%FT%TZ) $(1)" | tee -a $(SIGNOFF_RUN_LOG)

# Whole sign-off of one configuration, its verdict line in the run log
# 1 configuration, 2 jobs, 3 options, 4 output file without .txt
signoff_config = $(SIGNOFF) run signoff/$(1).toml -j $(2) $(3) > $(4).txt 2>&1; \
  status=$$?; $(call signoff_step,$(1)$(if $(findstring --release,$(3)), release run): $$(tail -1 $(4).txt)); exit $$status

# Some of the project's scripts on one assembly, each to its verdict
# 1 assembly, 2 targets, 3 output file in build/so without .txt
signoff_scripts = $(MAKE) --no-print-directory so-scripts SO_ASSEMBLY=$(1) SO_CHECKS="$(2)" > $(SO_DIR)/$(3).txt 2>&1; \
  status=$$?; $(call signoff_step,$(3): $$(tail -1 $(SO_DIR)/$(3).txt)); exit $$status

# A flow in the background, its output in build/signoff
# 1 target, 2 what it builds
signoff_flow = $(MAKE) $(1) > $(BUILD)/signoff/$(1).txt 2>&1 \
  || { $(call signoff_step,$(2) failed: $(BUILD)/signoff/$(1).txt); exit 1; }; $(call signoff_step,$(2) built)

SIGNOFF_BASE_SCRIPTS := so-scan so-fourstate so-clock-slew so-tm2 so-loops so-antenna

signoff:
	@mkdir -p $(BUILD)/signoff/release $(SO_DIR)
	@rm -f $(SIGNOFF_RUN_LOG)
	@$(call signoff_step,start at commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown) $(SIGNOFF_RECORD))
	$(MAKE) lane-final lane-abstract
	@$(call signoff_step,lane built)
	@status=0; \
	( $(call signoff_config,menard_lane,$(SIGNOFF_LANE_JOBS),$(SIGNOFF_RECORD),$(BUILD)/signoff/menard_lane) ) & lane=$$!; \
	( $(call signoff_flow,lane-eco,lane ECO); \
	  $(call signoff_config,menard_lane_eco,$(SIGNOFF_LANE_ECO_JOBS),$(SIGNOFF_RECORD),$(BUILD)/signoff/menard_lane_eco) ) & lane_eco=$$!; \
	if $(MAKE) top-final; then $(call signoff_step,top built); else \
	  $(call signoff_step,top flow failed); wait $$lane; wait $$lane_eco; \
	  $(call signoff_step,done with status 1: nothing that needs the top was run); exit 1; fi; \
	wait $$lane || status=1; \
	wait $$lane_eco || status=1; \
	( $(call signoff_flow,top-eco,top ECO); \
	  $(call signoff_config,menard_top_eco,$(SIGNOFF_TOP_ECO_JOBS),$(SIGNOFF_RECORD),$(BUILD)/signoff/menard_top_eco) ) & top_eco=$$!; \
	( $(call signoff_scripts,base,$(SIGNOFF_BASE_SCRIPTS),scripts) ) & scripts=$$!; \
	( $(call signoff_config,menard_top,$(SIGNOFF_TOP_JOBS),$(SIGNOFF_RECORD),$(BUILD)/signoff/menard_top) ) || status=1; \
	wait $$scripts || status=1; \
	wait $$top_eco || status=1; \
	( $(call signoff_scripts,base,so-flat so-figures,flat) ) & flat=$$!; \
	( $(call signoff_scripts,eco,$(SIGNOFF_BASE_SCRIPTS) so-flat so-figures,scripts_eco) ) & eco_scripts=$$!; \
	( $(call signoff_config,menard_lane_eco,$(SIGNOFF_RELEASE_LANE_JOBS),--release --out $(BUILD)/signoff/release/menard_lane_eco,$(BUILD)/signoff/release/menard_lane_eco) ) & lane_release=$$!; \
	( $(call signoff_config,menard_top_eco,$(SIGNOFF_RELEASE_TOP_JOBS),--release --out $(BUILD)/signoff/release/menard_top_eco,$(BUILD)/signoff/release/menard_top_eco) ) || status=1; \
	wait $$lane_release || status=1; \
	wait $$flat || status=1; \
	wait $$eco_scripts || status=1; \
	{ $(MAKE) handoff && $(call signoff_step,hand-off written); } || { status=1; $(call signoff_step,hand-off failed); }; \
	$(call signoff_step,done with status $$status); \
	exit $$status

clean:
	rm -rf $(BUILD)/*
