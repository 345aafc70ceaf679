# Lane partition stages

LANE_DIR := $(BUILD)/menard_lane
LANE_ORFS := $(LANE_DIR)/orfs
LANE_ORFS_RESULTS := $(LANE_ORFS)/results/ihp-sg13g2/menard_lane/base
LANE_ORFS_REPORTS := $(LANE_ORFS)/reports/ihp-sg13g2/menard_lane/base
LANE_CONFIG := $(CURDIR)/flow/lane/config.mk
LANE_DESIGN ?= designs/menard_lane.json
LANE_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LANE_DESIGN))
LANE_SDC := constraints/menard_lane.sdc
LANE_THREADS ?= 4
SIGNOFF ?= signoff
LANE_OPENROAD = LANE_BUILD=$(LANE_DIR) LANE_THREADS=$(LANE_THREADS) openroad -threads $(LANE_THREADS) -exit -no_init

.PHONY: lane-synth lane-floorplan lane-place lane-abstract lane-check lane-early lane-ci lane-clean

lane-synth: $(LANE_DIR)/1_synth.v
lane-floorplan: $(LANE_DIR)/2_floorplan.odb
lane-place: $(LANE_DIR)/3_place.odb
lane-abstract: $(LANE_DIR)/menard_lane.lef $(LANE_DIR)/menard_lane_slow.lib $(LANE_DIR)/menard_lane_fast.lib

# Synthesis
$(LANE_DIR)/1_synth.v: $(LANE_RTL) $(LANE_DESIGN) flow/lane/config.mk $(LANE_SDC)
	@mkdir -p $(LANE_DIR)/reports
	@echo "lane: synthesis in $(LANE_ORFS)"
	rm -rf $(LANE_ORFS)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(abspath $(LANE_ORFS)) \
	  LANE_DESIGN=$(abspath $(LANE_DESIGN)) \
	  NUM_CORES=$(LANE_THREADS) $(abspath $(LANE_ORFS_RESULTS))/1_2_yosys.v > $(LANE_DIR)/reports/synth.log 2>&1 \
	  || { tail -40 $(LANE_DIR)/reports/synth.log; exit 1; }
	cp $(LANE_ORFS_REPORTS)/synth_stat.txt $(LANE_DIR)/reports/synth_stat.txt
	cp $(LANE_ORFS_RESULTS)/1_2_yosys.v $@
	$(LANE_OPENROAD) scripts/lane_synth_report.tcl 2>&1 | grep -A100 "^unit"

# Floorplan, scan flops and power grid
$(LANE_DIR)/2_1_floorplan.odb: $(LANE_DIR)/1_synth.v flow/lane/floorplan.tcl flow/lane/libs.tcl $(LANE_SDC)
	@echo "lane: floorplan"
	$(LANE_OPENROAD) flow/lane/floorplan.tcl > $(LANE_DIR)/reports/2_1_floorplan.log 2>&1 \
	  || { tail -30 $(LANE_DIR)/reports/2_1_floorplan.log; exit 1; }

$(LANE_DIR)/2_2_scan.odb: $(LANE_DIR)/2_1_floorplan.odb flow/lane/scan.tcl flow/lane/libs.tcl
	@echo "lane: scan flops"
	$(LANE_OPENROAD) flow/lane/scan.tcl > $(LANE_DIR)/reports/2_2_scan.log 2>&1 \
	  || { tail -30 $(LANE_DIR)/reports/2_2_scan.log; exit 1; }

$(LANE_DIR)/2_floorplan.odb: $(LANE_DIR)/2_2_scan.odb flow/lane/pdn.tcl flow/lane/libs.tcl
	@echo "lane: power grid"
	$(LANE_OPENROAD) flow/lane/pdn.tcl > $(LANE_DIR)/reports/2_3_pdn.log 2>&1 \
	  || { tail -30 $(LANE_DIR)/reports/2_3_pdn.log; exit 1; }

# Placement
$(LANE_DIR)/3_place.odb: $(LANE_DIR)/2_floorplan.odb flow/lane/place.tcl flow/lane/libs.tcl $(LANE_SDC)
	@echo "lane: placement"
	$(LANE_OPENROAD) flow/lane/place.tcl > $(LANE_DIR)/reports/3_place.log 2>&1 \
	  || { tail -30 $(LANE_DIR)/reports/3_place.log; exit 1; }

# Abstract and timing views, one corner a session
LANE_ABSTRACT_DB ?= $(LANE_DIR)/3_place.odb
$(LANE_DIR)/menard_lane.lef: $(LANE_ABSTRACT_DB) flow/lane/abstract.tcl
	@echo "lane: abstract"
	LANE_VIEW=lef LANE_ABSTRACT_DB=$(LANE_ABSTRACT_DB) $(LANE_OPENROAD) flow/lane/abstract.tcl > $(LANE_DIR)/reports/abstract_lef.log 2>&1 \
	  || { tail -30 $(LANE_DIR)/reports/abstract_lef.log; exit 1; }

$(LANE_DIR)/menard_lane_%.lib: $(LANE_ABSTRACT_DB) flow/lane/abstract.tcl flow/lane/libs.tcl $(LANE_SDC)
	@echo "lane: timing view at the $* corner"
	LANE_VIEW=$* LANE_CORNERS=$* LANE_ABSTRACT_DB=$(LANE_ABSTRACT_DB) $(LANE_OPENROAD) flow/lane/abstract.tcl > $(LANE_DIR)/reports/abstract_$*.log 2>&1 \
	  || { tail -30 $(LANE_DIR)/reports/abstract_$*.log; exit 1; }

# Placed lane against its floorplan and scan targets
lane-check: $(LANE_DIR)/3_place.odb
	$(LANE_OPENROAD) scripts/check_lane_floorplan.tcl

# Lane constraints against the placed lane
lane-early: $(LANE_DIR)/3_place.odb
	$(SIGNOFF) run signoff/menard_lane.toml --early $(LANE_DIR)/3_place.odb --out $(BUILD)/signoff/menard_lane.early

# Lane flow and checks that CI runs
lane-ci: lane-place lane-check lane-early

lane-clean:
	rm -rf $(LANE_DIR)
