# Hand-off views of the post-ECO assembly

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_views
HANDOFF_MANIFEST ?= runs/handoff_manifest.rst
HANDOFF_LANE_CONFIG ?= menard_lane_eco
HANDOFF_TOP_CONFIG ?= menard_top_eco
HANDOFF_THREADS ?= 4
HANDOFF_SDC := constraints/menard_lane.sdc constraints/menard_lane_shift.sdc constraints/menard_top.sdc constraints/menard_top_shift.sdc

# The final databases are named by their absolute paths, so that make takes
# them as they are and never rebuilds a level for the hand-off
HANDOFF_LANE_DIR ?= $(abspath $(LANE_ECO_DIR))
HANDOFF_TOP_DIR ?= $(abspath $(TOP_ECO_DIR))
HANDOFF_LANE_VIEWS ?= $(HANDOFF_LANE_DIR)/views
HANDOFF_TOP_DB := $(HANDOFF_TOP_DIR)/6_final.odb

HANDOFF_STAMPS := $(HANDOFF_WORK)/stamps
HANDOFF_STAMP = $(call stage_stamp,HANDOFF_THREADS FLOW_HOME PDK_ROOT)
HANDOFF_OPENROAD = env HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_LANE_VIEWS=$(HANDOFF_LANE_VIEWS) \
  HANDOFF_SDC=$(TOP_SDC) openroad -threads $(HANDOFF_THREADS) -exit -no_init
HANDOFF_INPUTS = --lane-dir $(HANDOFF_LANE_DIR) --lane-views $(HANDOFF_LANE_VIEWS) \
  --top-dir $(HANDOFF_TOP_DIR) --top-views $(HANDOFF_WORK) --signoff-dir $(BUILD)/signoff \
  --lane-config $(HANDOFF_LANE_CONFIG) --top-config $(HANDOFF_TOP_CONFIG) --sdc $(HANDOFF_SDC)

.PHONY: handoff handoff-top-views

# Check the inputs, write the top's views, then copy every view and write
# the manifest
handoff:
	python3 scripts/handoff.py check $(HANDOFF_INPUTS)
	$(MAKE) --no-print-directory handoff-top-views
	python3 scripts/handoff.py write $(HANDOFF_INPUTS) --run-log $(SIGNOFF_RUN_LOG) --out $(HANDOFF_DIR) --manifest $(HANDOFF_MANIFEST)

handoff-top-views: $(HANDOFF_WORK)/menard_top.lef $(foreach corner,slow typ fast,$(HANDOFF_WORK)/menard_top_$(corner).lib)

# Top abstract and parasitics
$(HANDOFF_STAMPS)/lef: $(HANDOFF_TOP_DB) flow/handoff/top_views.tcl FORCE
	+@$(HANDOFF_STAMP)

$(HANDOFF_WORK)/menard_top.lef $(foreach corner,slow typ fast,$(HANDOFF_WORK)/menard_top_$(corner).spef) &: $(HANDOFF_STAMPS)/lef
	@echo "handoff: top abstract and parasitics from $(HANDOFF_TOP_DB)"
	HANDOFF_VIEW=lef $(HANDOFF_OPENROAD) flow/handoff/top_views.tcl > $(HANDOFF_WORK)/top_lef.log 2>&1 \
	  || { tail -30 $(HANDOFF_WORK)/top_lef.log; exit 1; }

# Top timing views, one corner a session
$(foreach corner,slow typ fast,$(HANDOFF_STAMPS)/$(corner)): $(HANDOFF_STAMPS)/%: $(HANDOFF_TOP_DB) $(HANDOFF_WORK)/menard_top_%.spef \
  $(HANDOFF_LANE_VIEWS)/menard_lane_%.lib flow/handoff/top_views.tcl $(TOP_SDC) FORCE
	+@$(HANDOFF_STAMP)

$(HANDOFF_WORK)/menard_top_%.lib: $(HANDOFF_STAMPS)/%
	@echo "handoff: top timing view at the $* corner"
	HANDOFF_VIEW=$* $(HANDOFF_OPENROAD) flow/handoff/top_views.tcl > $(HANDOFF_WORK)/top_$*.log 2>&1 \
	  || { tail -30 $(HANDOFF_WORK)/top_$*.log; exit 1; }
