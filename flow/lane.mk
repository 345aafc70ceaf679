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
LANE_OPENROAD = env LANE_BUILD=$(LANE_DIR) LANE_THREADS=$(LANE_THREADS) openroad -threads $(LANE_THREADS) -exit -no_init
LANE_TIME = /usr/bin/time -f "$(@F) %e s" -a -o $(LANE_DIR)/reports/run_times.txt
LANE_VIEWS := $(LANE_DIR)/views
LANE_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
LANE_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LANE_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
LANE_STAMPS := $(LANE_DIR)/stamps
LANE_STAMP = $(call stage_stamp,LANE_THREADS FLOW_HOME PDK_ROOT)

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-final lane-abstract lane-check lane-early lane-ci lane-clean

lane-synth: $(LANE_DIR)/1_synth.v
lane-floorplan: $(LANE_DIR)/2_floorplan.odb
lane-place: $(LANE_DIR)/3_place.odb
lane-cts: $(LANE_DIR)/4_cts.odb
lane-route: $(LANE_DIR)/5_route.odb
lane-final: $(LANE_DIR)/6_final.odb $(LANE_DIR)/6_final.gds
lane-abstract: $(foreach view,menard_lane.lef menard_lane_slow.lib menard_lane_typ.lib menard_lane_fast.lib,$(LANE_VIEWS)/$(view) $(LANE_DIR)/$(view))

# Synthesis
$(LANE_STAMPS)/1_synth: $(LANE_RTL) $(LANE_DESIGN) flow/lane/config.mk $(LANE_SDC) FORCE
	+@$(LANE_STAMP)

$(LANE_DIR)/1_synth.v: $(LANE_STAMPS)/1_synth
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
$(LANE_STAMPS)/2_1_floorplan: $(LANE_DIR)/1_synth.v flow/lane/floorplan.tcl flow/lane/libs.tcl $(LANE_SDC) FORCE
	+@$(LANE_STAMP)

$(LANE_DIR)/2_1_floorplan.odb: $(LANE_STAMPS)/2_1_floorplan
	@echo "lane: floorplan"
	$(LANE_OPENROAD) flow/lane/floorplan.tcl > $(LANE_DIR)/reports/2_1_floorplan.log 2>&1 \
	  || { tail -30 $(LANE_DIR)/reports/2_1_floorplan.log; exit 1; }

$(LANE_STAMPS)/2_2_scan: $(LANE_DIR)/2_1_floorplan.odb flow/lane/scan.tcl flow/lane/libs.tcl $(LANE_SDC) FORCE
	+@$(LANE_STAMP)

$(LANE_DIR)/2_2_scan.odb: $(LANE_STAMPS)/2_2_scan
	@echo "lane: scan flops"
	$(LANE_OPENROAD) flow/lane/scan.tcl > $(LANE_DIR)/reports/2_2_scan.log 2>&1 \
	  || { tail -30 $(LANE_DIR)/reports/2_2_scan.log; exit 1; }

$(LANE_STAMPS)/2_3_pdn: $(LANE_DIR)/2_2_scan.odb flow/lane/pdn.tcl flow/lane/libs.tcl FORCE
	+@$(LANE_STAMP)

$(LANE_DIR)/2_floorplan.odb: $(LANE_STAMPS)/2_3_pdn
	@echo "lane: power grid"
	$(LANE_OPENROAD) flow/lane/pdn.tcl > $(LANE_DIR)/reports/2_3_pdn.log 2>&1 \
	  || { tail -30 $(LANE_DIR)/reports/2_3_pdn.log; exit 1; }

# Placement
$(LANE_STAMPS)/3_place: $(LANE_DIR)/2_floorplan.odb flow/lane/place.tcl flow/lane/libs.tcl $(LANE_SDC) FORCE
	+@$(LANE_STAMP)

$(LANE_DIR)/3_place.odb: $(LANE_STAMPS)/3_place
	@echo "lane: placement"
	$(LANE_OPENROAD) flow/lane/place.tcl > $(LANE_DIR)/reports/3_place.log 2>&1 \
	  || { tail -30 $(LANE_DIR)/reports/3_place.log; exit 1; }

# Clock tree
$(LANE_STAMPS)/4_cts: $(LANE_DIR)/3_place.odb flow/lane/cts.tcl flow/lane/libs.tcl $(LANE_SDC) FORCE
	+@$(LANE_STAMP)

$(LANE_DIR)/4_cts.odb: $(LANE_STAMPS)/4_cts
	@echo "lane: clock tree"
	$(LANE_TIME) $(LANE_OPENROAD) flow/lane/cts.tcl > $(LANE_DIR)/reports/4_cts.log 2>&1 \
	  || { tail -30 $(LANE_DIR)/reports/4_cts.log; exit 1; }

# Global and detailed routing
$(LANE_STAMPS)/5_route: $(LANE_DIR)/4_cts.odb flow/lane/route.tcl flow/lane/libs.tcl flow/eco/procs.tcl $(LANE_SDC) FORCE
	+@$(LANE_STAMP)

$(LANE_DIR)/5_route.odb: $(LANE_STAMPS)/5_route
	@echo "lane: routing"
	$(LANE_TIME) $(LANE_OPENROAD) flow/lane/route.tcl > $(LANE_DIR)/reports/5_route.log 2>&1 \
	  || { tail -30 $(LANE_DIR)/reports/5_route.log; exit 1; }

# Fill, final checks, database, DEF and netlist
$(LANE_STAMPS)/6_final: $(LANE_DIR)/5_route.odb flow/lane/finish.tcl flow/lane/libs.tcl $(LANE_SDC) FORCE
	+@$(LANE_STAMP)

$(LANE_DIR)/6_final.odb $(LANE_DIR)/6_final.def $(LANE_DIR)/6_final.v &: $(LANE_STAMPS)/6_final
	@echo "lane: finishing"
	$(LANE_TIME) $(LANE_OPENROAD) flow/lane/finish.tcl > $(LANE_DIR)/reports/6_final.log 2>&1 \
	  || { tail -30 $(LANE_DIR)/reports/6_final.log; exit 1; }

# KLayout technology for streaming
# KLayout finds the LEF files relative to the DEF's folder, so this copy lives
# beside 6_final.def. It holds that folder's absolute path, hence CURDIR.
$(LANE_STAMPS)/klayout: $(LANE_PLATFORM)/sg13g2.lyt FORCE
	+@$(call stage_stamp,FLOW_HOME PDK_ROOT CURDIR)

$(LANE_DIR)/klayout.lyt: $(LANE_STAMPS)/klayout
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LANE_PLATFORM)/sg13g2.lyt --output $@ \
	  --lef-files $(LANE_PLATFORM)/lef/sg13g2_tech.lef $(LANE_PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(foreach sram,$(LANE_SRAMS),$(LANE_SRAM_DIR)/lef/$(sram).lef) \
	  --reference-dir $(abspath $(LANE_DIR)) --map-files $(LANE_PLATFORM)/sg13g2.map

# Stream the GDS
# The SRAMs' GDS leaves some bit-cell views empty on purpose.
$(LANE_STAMPS)/6_gds: $(LANE_DIR)/6_final.def $(LANE_DIR)/klayout.lyt FORCE
	+@$(LANE_STAMP)

$(LANE_DIR)/6_final.gds: $(LANE_STAMPS)/6_gds
	@echo "lane: GDS"
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	$(LANE_TIME) klayout -zz -rd design_name=menard_lane -rd in_def=$(LANE_DIR)/6_final.def \
	  -rd in_files="$(LANE_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach sram,$(LANE_SRAMS),$(LANE_SRAM_DIR)/gds/$(sram).gds)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(LANE_DIR)/klayout.lyt -rd layer_map=$(LANE_PLATFORM)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LANE_DIR)/reports/6_gds.log 2>&1 \
	  || { tail -30 $(LANE_DIR)/reports/6_gds.log; exit 1; }

# Layout picture
$(LANE_STAMPS)/png: $(LANE_DIR)/6_final.gds scripts/layout_png.py FORCE
	+@$(LANE_STAMP)

$(LANE_DIR)/lane.png: $(LANE_STAMPS)/png
	$(PYTHON) scripts/layout_png.py $(LANE_DIR)/6_final.gds $@ 1600

# Abstract and timing views, one corner a session
LANE_ABSTRACT_DB ?= $(LANE_DIR)/6_final.odb
LANE_VIEW_CORNERS := slow typ fast

$(LANE_STAMPS)/abstract_lef: $(LANE_ABSTRACT_DB) flow/lane/abstract.tcl flow/lane/libs.tcl FORCE
	+@$(LANE_STAMP)

$(LANE_VIEWS)/menard_lane.lef: $(LANE_STAMPS)/abstract_lef
	@echo "lane: abstract"
	@mkdir -p $(LANE_VIEWS)
	LANE_VIEW=lef LANE_ABSTRACT_DB=$(LANE_ABSTRACT_DB) $(LANE_TIME) $(LANE_OPENROAD) flow/lane/abstract.tcl > $(LANE_DIR)/reports/abstract_lef.log 2>&1 \
	  || { tail -30 $(LANE_DIR)/reports/abstract_lef.log; exit 1; }

$(LANE_VIEW_CORNERS:%=$(LANE_STAMPS)/abstract_%): $(LANE_STAMPS)/abstract_%: $(LANE_ABSTRACT_DB) flow/lane/abstract.tcl flow/lane/libs.tcl $(LANE_SDC) FORCE
	+@$(LANE_STAMP)

$(LANE_VIEW_CORNERS:%=$(LANE_VIEWS)/menard_lane_%.lib): $(LANE_VIEWS)/menard_lane_%.lib: $(LANE_STAMPS)/abstract_%
	@echo "lane: timing view at the $* corner"
	@mkdir -p $(LANE_VIEWS)
	LANE_VIEW=$* LANE_CORNERS=$* LANE_ABSTRACT_DB=$(LANE_ABSTRACT_DB) $(LANE_TIME) $(LANE_OPENROAD) flow/lane/abstract.tcl > $(LANE_DIR)/reports/abstract_$*.log 2>&1 \
	  || { tail -30 $(LANE_DIR)/reports/abstract_$*.log; exit 1; }

# Keep the views at their earlier paths too
$(LANE_DIR)/menard_lane%: $(LANE_VIEWS)/menard_lane%
	ln -sf views/$(@F) $@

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
