# Hand-off views of the post-ECO assembly

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_views
HANDOFF_MANIFEST ?= runs/handoff_manifest.rst
HANDOFF_LANE_CONFIG ?= menard_lane_eco
HANDOFF_TOP_CONFIG ?= menard_top_eco
HANDOFF_THREADS ?= 4

HANDOFF_LANE_DIR ?= $(LANE_ECO_DIR)
HANDOFF_TOP_DIR ?= $(TOP_ECO_DIR)
HANDOFF_LANE_VIEWS ?= $(HANDOFF_LANE_DIR)/views
HANDOFF_TOP_DB := $(HANDOFF_TOP_DIR)/6_final.odb

# The final databases are hashed into the stamps but are no prerequisites,
# so that make never rebuilds a level for the hand-off. Naming them by their
# absolute paths did not do that for an absolute BUILD.
HANDOFF_STAMPS := $(HANDOFF_WORK)/stamps
handoff_stamp = sh scripts/stage_inputs.sh $@ $(foreach name,HANDOFF_THREADS FLOW_HOME PDK_ROOT,--setting '$(name)=$($(name))') \
  $(1) $(filter-out FORCE,$^)
HANDOFF_OPENROAD = env HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_LANE_VIEWS=$(HANDOFF_LANE_VIEWS) \
  HANDOFF_SDC=$(TOP_SDC) openroad -threads $(HANDOFF_THREADS) -exit -no_init
HANDOFF_INPUTS = --lane-dir $(HANDOFF_LANE_DIR) --lane-views $(HANDOFF_LANE_VIEWS) \
  --top-dir $(HANDOFF_TOP_DIR) --top-views $(HANDOFF_WORK) --signoff-dir $(BUILD)/signoff \
  --lane-config $(HANDOFF_LANE_CONFIG) --top-config $(HANDOFF_TOP_CONFIG) --build $(BUILD) \
  --out $(HANDOFF_DIR) --work $(HANDOFF_WORK) --threads $(HANDOFF_THREADS)

.PHONY: handoff handoff-top-views handoff-fault

# Check the inputs and write the top's views, then copy every view, write
# the SDC, time the views against sign-off and write the manifest
handoff:
	python3 scripts/handoff.py check $(HANDOFF_INPUTS)
	$(MAKE) --no-print-directory handoff-top-views
	python3 scripts/handoff.py write $(HANDOFF_INPUTS) --run-log $(SIGNOFF_RUN_LOG) --manifest $(HANDOFF_MANIFEST)

# Time the lane at func and slow with 10 ps more setup uncertainty, which
# the timing check must fail
handoff-fault:
	python3 scripts/handoff.py fault $(HANDOFF_INPUTS)

handoff-top-views: $(HANDOFF_WORK)/menard_top.lef $(foreach corner,slow typ fast,$(HANDOFF_WORK)/menard_top_$(corner).lib)

# Top abstract and parasitics
$(HANDOFF_STAMPS)/lef: flow/handoff/top_views.tcl FORCE
	+@$(call handoff_stamp,$(HANDOFF_TOP_DB))

$(HANDOFF_WORK)/menard_top.lef $(foreach corner,slow typ fast,$(HANDOFF_WORK)/menard_top_$(corner).spef) &: $(HANDOFF_STAMPS)/lef
	@echo "handoff: top abstract and parasitics from $(HANDOFF_TOP_DB)"
	HANDOFF_VIEW=lef $(HANDOFF_OPENROAD) flow/handoff/top_views.tcl > $(HANDOFF_WORK)/top_lef.log 2>&1 \
	  || { tail -30 $(HANDOFF_WORK)/top_lef.log; exit 1; }

# Top timing views, one corner a session
$(foreach corner,slow typ fast,$(HANDOFF_STAMPS)/$(corner)): $(HANDOFF_STAMPS)/%: $(HANDOFF_WORK)/menard_top_%.spef \
  flow/handoff/top_views.tcl $(TOP_SDC) FORCE
	+@$(call handoff_stamp,$(HANDOFF_TOP_DB) $(HANDOFF_LANE_VIEWS)/menard_lane_$*.lib)

$(HANDOFF_WORK)/menard_top_%.lib: $(HANDOFF_STAMPS)/%
	@echo "handoff: top timing view at the $* corner"
	HANDOFF_VIEW=$* $(HANDOFF_OPENROAD) flow/handoff/top_views.tcl > $(HANDOFF_WORK)/top_$*.log 2>&1 \
	  || { tail -30 $(HANDOFF_WORK)/top_$*.log; exit 1; }
