# Top level stages

TOP_DIR := $(BUILD)/menard_top
TOP_ORFS := $(TOP_DIR)/orfs
TOP_ORFS_RESULTS := $(TOP_ORFS)/results/ihp-sg13g2/menard_top/base
TOP_ORFS_REPORTS := $(TOP_ORFS)/reports/ihp-sg13g2/menard_top/base
TOP_CONFIG := $(CURDIR)/flow/top/config.mk
TOP_DESIGN ?= design.json
TOP_LANE_DESIGN ?= designs/menard_lane.json
TOP_RTL = $(shell python3 scripts/top_rtl_files.py $(TOP_DESIGN) $(TOP_LANE_DESIGN))
TOP_SDC := constraints/menard_top.sdc
TOP_THREADS := 5

# Lane views: the lane's own abstract once it is built, else provisional ones
# TOP_LANE_DIR names the lane build that a top assembly reads.
TOP_LANE_DIR ?= $(BUILD)/menard_lane
TOP_PROVISIONAL := $(TOP_DIR)/provisional
TOP_LANE_VIEWS ?= $(firstword $(patsubst %/menard_lane.lef,%,$(wildcard $(TOP_LANE_DIR)/views/menard_lane.lef $(TOP_LANE_DIR)/menard_lane.lef)) $(TOP_PROVISIONAL))
TOP_LANE_LEF := $(TOP_LANE_VIEWS)/menard_lane.lef
TOP_LANE_SLOW_LIB := $(TOP_LANE_VIEWS)/menard_lane_slow.lib
TOP_LANE_FAST_LIB := $(TOP_LANE_VIEWS)/menard_lane_fast.lib
# Name the provisional typical view even before it is written, so that top
# synthesis in a fresh build folder sees the same inputs on every call
TOP_LANE_TYP_LIB := $(if $(filter $(TOP_PROVISIONAL),$(TOP_LANE_VIEWS)),$(TOP_PROVISIONAL)/menard_lane_typ.lib,$(wildcard $(TOP_LANE_VIEWS)/menard_lane_typ.lib))

TOP_ENV = TOP_BUILD=$(TOP_DIR) TOP_SDC=$(TOP_SDC) TOP_LANE_LEF=$(TOP_LANE_LEF) \
  TOP_LANE_SLOW_LIB=$(TOP_LANE_SLOW_LIB) TOP_LANE_FAST_LIB=$(TOP_LANE_FAST_LIB)
TOP_OPENROAD = env $(TOP_ENV) openroad -threads $(TOP_THREADS) -exit -no_init
TOP_TIME = /usr/bin/time -f "$(@F) %e s" -a -o $(TOP_DIR)/reports/run_times.txt
TOP_STAMPS := $(TOP_DIR)/stamps
TOP_STAMP_NAMES := TOP_THREADS TOP_LANE_VIEWS FLOW_HOME PDK_ROOT
TOP_STAMP = $(call stage_stamp,$(TOP_STAMP_NAMES))

# Every stage reads the lane's timing views
TOP_LANE_TIMING := $(TOP_LANE_SLOW_LIB) $(TOP_LANE_FAST_LIB)

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-png top-check top-check-fault top-gate-fault top-gate-s13 top-round-loads top-views top-clean

top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-place: $(TOP_DIR)/3_place.odb
top-cts: $(TOP_DIR)/4_cts.odb
top-grt: $(TOP_DIR)/5_1_grt.odb
top-route: $(TOP_DIR)/5_route.odb
top-final: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.gds
top-png: $(TOP_DIR)/top.png
top-views: $(TOP_LANE_LEF)

# Provisional lane views
$(TOP_STAMPS)/provisional: scripts/top_lane_views.py FORCE
	+@$(call stage_stamp,)

$(TOP_PROVISIONAL)/menard_lane.lef $(TOP_PROVISIONAL)/menard_lane_slow.lib $(TOP_PROVISIONAL)/menard_lane_fast.lib $(TOP_PROVISIONAL)/menard_lane_typ.lib &: $(TOP_STAMPS)/provisional
	python3 scripts/top_lane_views.py --out $(TOP_PROVISIONAL)

# Synthesis
$(TOP_STAMPS)/1_synth: $(TOP_RTL) $(TOP_DESIGN) $(TOP_LANE_DESIGN) scripts/top_rtl_files.py flow/top/config.mk $(TOP_SDC) \
  $(TOP_LANE_LEF) $(TOP_LANE_TIMING) $(TOP_LANE_TYP_LIB) FORCE
	+@$(TOP_STAMP)

$(TOP_DIR)/1_synth.v: $(TOP_STAMPS)/1_synth
	@mkdir -p $(TOP_DIR)/reports
	@echo "top: synthesis with the lane views in $(TOP_LANE_VIEWS)"
	rm -rf $(TOP_ORFS)
	$(TOP_TIME) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(abspath $(TOP_ORFS)) \
	  TOP_DESIGN_JSON=$(abspath $(TOP_DESIGN)) TOP_LANE_DESIGN_JSON=$(abspath $(TOP_LANE_DESIGN)) LANE_LEF=$(abspath $(TOP_LANE_LEF)) \
	  LANE_SLOW_LIB=$(abspath $(TOP_LANE_SLOW_LIB)) LANE_FAST_LIB=$(abspath $(TOP_LANE_FAST_LIB)) \
	  LANE_TYP_LIB=$(abspath $(TOP_LANE_TYP_LIB)) \
	  NUM_CORES=$(TOP_THREADS) $(abspath $(TOP_ORFS_RESULTS))/1_2_yosys.v > $(TOP_DIR)/reports/1_synth.log 2>&1 \
	  || { tail -40 $(TOP_DIR)/reports/1_synth.log; exit 1; }
	cp $(TOP_ORFS_REPORTS)/synth_stat.txt $(TOP_DIR)/reports/synth_stat.txt
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@

# Floorplan, scan flops and power grid
$(TOP_STAMPS)/2_1_floorplan: $(TOP_DIR)/1_synth.v flow/top/floorplan.tcl flow/top/libs.tcl $(TOP_SDC) $(TOP_LANE_LEF) $(TOP_LANE_TIMING) FORCE
	+@$(TOP_STAMP)

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_STAMPS)/2_1_floorplan
	@echo "top: floorplan"
	$(TOP_TIME) $(TOP_OPENROAD) flow/top/floorplan.tcl > $(TOP_DIR)/reports/2_1_floorplan.log 2>&1 \
	  || { tail -30 $(TOP_DIR)/reports/2_1_floorplan.log; exit 1; }

$(TOP_STAMPS)/2_2_scan: $(TOP_DIR)/2_1_floorplan.odb flow/top/scan.tcl flow/top/libs.tcl $(TOP_SDC) $(TOP_LANE_TIMING) FORCE
	+@$(TOP_STAMP)

$(TOP_DIR)/2_2_scan.odb: $(TOP_STAMPS)/2_2_scan
	@echo "top: scan flops"
	$(TOP_TIME) $(TOP_OPENROAD) flow/top/scan.tcl > $(TOP_DIR)/reports/2_2_scan.log 2>&1 \
	  || { tail -30 $(TOP_DIR)/reports/2_2_scan.log; exit 1; }

$(TOP_STAMPS)/2_3_pdn: $(TOP_DIR)/2_2_scan.odb flow/top/pdn.tcl flow/top/libs.tcl $(TOP_LANE_TIMING) FORCE
	+@$(TOP_STAMP)

$(TOP_DIR)/2_floorplan.odb: $(TOP_STAMPS)/2_3_pdn
	@echo "top: power grid"
	$(TOP_TIME) $(TOP_OPENROAD) flow/top/pdn.tcl > $(TOP_DIR)/reports/2_3_pdn.log 2>&1 \
	  || { tail -30 $(TOP_DIR)/reports/2_3_pdn.log; exit 1; }

# Placement and scan stitching
$(TOP_STAMPS)/3_place: $(TOP_DIR)/2_floorplan.odb flow/top/place.tcl flow/top/chains.tcl flow/top/libs.tcl $(TOP_SDC) $(TOP_LANE_TIMING) FORCE
	+@$(TOP_STAMP)

$(TOP_DIR)/3_place.odb: $(TOP_STAMPS)/3_place
	@echo "top: placement"
	$(TOP_TIME) $(TOP_OPENROAD) flow/top/place.tcl > $(TOP_DIR)/reports/3_place.log 2>&1 \
	  || { tail -30 $(TOP_DIR)/reports/3_place.log; exit 1; }

# Clock tree, early bank clocks, setup and hold repair
$(TOP_STAMPS)/4_cts: $(TOP_DIR)/3_place.odb flow/top/cts.tcl flow/top/libs.tcl $(TOP_SDC) $(TOP_LANE_TIMING) FORCE
	+@$(TOP_STAMP)

$(TOP_DIR)/4_cts.odb: $(TOP_STAMPS)/4_cts
	@echo "top: clock tree"
	$(TOP_TIME) $(TOP_OPENROAD) flow/top/cts.tcl > $(TOP_DIR)/reports/4_cts.log 2>&1 \
	  || { tail -30 $(TOP_DIR)/reports/4_cts.log; exit 1; }

# Global routing with repair
$(TOP_STAMPS)/5_1_grt: $(TOP_DIR)/4_cts.odb flow/top/route.tcl flow/top/libs.tcl $(TOP_SDC) $(TOP_LANE_TIMING) FORCE
	+@$(TOP_STAMP)

$(TOP_DIR)/5_1_grt.odb: $(TOP_STAMPS)/5_1_grt
	@echo "top: global routing"
	$(TOP_TIME) $(TOP_OPENROAD) flow/top/route.tcl > $(TOP_DIR)/reports/5_1_grt.log 2>&1 \
	  || { tail -30 $(TOP_DIR)/reports/5_1_grt.log; exit 1; }

# Detailed routing
# Most of the top's run time is here, so it gets more threads.
TOP_ROUTE_THREADS := 9
$(TOP_STAMPS)/5_route: $(TOP_DIR)/5_1_grt.odb flow/top/droute.tcl flow/top/libs.tcl $(TOP_SDC) $(TOP_LANE_TIMING) FORCE
	+@$(call stage_stamp,TOP_ROUTE_THREADS FLOW_HOME PDK_ROOT)

$(TOP_DIR)/5_route.odb: $(TOP_STAMPS)/5_route
	@echo "top: detailed routing"
	$(TOP_TIME) env $(TOP_ENV) openroad -threads $(TOP_ROUTE_THREADS) -exit -no_init flow/top/droute.tcl \
	  > $(TOP_DIR)/reports/5_route.log 2>&1 || { tail -30 $(TOP_DIR)/reports/5_route.log; exit 1; }

# Repair of the routed top, twice, as ECO rounds
# Each round extracts the top, scaled for the corners, and repairs it on
# those parasitics: diodes, slew, load, setup and hold. The repairs see the
# nets that they change without wires, so the second round, on a fresh
# extraction, mends what the first one's rerouting left.
define top_repair_round
$$(TOP_STAMPS)/$(2)_extract: $$(TOP_DIR)/$(1).odb flow/top/extract.tcl flow/top/libs.tcl $$(TOP_LANE_TIMING) FORCE
	+@$$(TOP_STAMP)

$$(TOP_DIR)/$(1).spef $$(TOP_DIR)/$(1)_slow.spef $$(TOP_DIR)/$(1)_fast.spef &: $$(TOP_STAMPS)/$(2)_extract
	@echo "top: extraction of $(1)"
	$$(TOP_TIME) env TOP_EXTRACT_STEM=$(1) $$(TOP_OPENROAD) flow/top/extract.tcl > $$(TOP_DIR)/reports/$(2)_extract.log 2>&1 \
	  || { tail -30 $$(TOP_DIR)/reports/$(2)_extract.log; exit 1; }

$$(TOP_STAMPS)/$(3): $$(TOP_DIR)/$(1).odb $$(TOP_DIR)/$(1)_slow.spef $$(TOP_DIR)/$(1)_fast.spef \
  flow/top/repair.tcl flow/top/limits.tcl flow/top/libs.tcl $$(TOP_SDC) $$(TOP_LANE_TIMING) FORCE
	+@$$(call stage_stamp,TOP_ROUTE_THREADS FLOW_HOME PDK_ROOT)

$$(TOP_DIR)/$(3).odb: $$(TOP_STAMPS)/$(3)
	@echo "top: repair of $(1)"
	$$(TOP_TIME) env $$(TOP_ENV) TOP_REPAIR_SETUP=resizer TOP_REPAIR_INPUT=$(1) TOP_REPAIR_OUTPUT=$(3) TOP_REPAIR_DRC=$$(TOP_DIR)/reports/$(4) openroad -threads $$(TOP_ROUTE_THREADS) -exit -no_init \
	  flow/top/repair.tcl > $$(TOP_DIR)/reports/$(3).log 2>&1 || { tail -30 $$(TOP_DIR)/reports/$(3).log; exit 1; }
endef
$(eval $(call top_repair_round,5_route,5_2,5_3_repair,5_2_route_drc.rpt))
$(eval $(call top_repair_round,5_3_repair,5_4,5_5_repair,5_3_repair_drc.rpt))

# Further rounds only where the extraction after the last one misses
# Each extracts its input and checks it against sign-off's limits, and
# either repairs it or copies it on unchanged. A repair that the check calls
# for without a setup miss leaves setup alone. The same rounds serve the top
# reassembled on the ECO'd lane. Arguments: the prefix of the level's
# variables (TOP or TOP_ECO), the input stem, the label, the output stem, and
# the slew and load margins of the repair in percent (20 20 where empty).
# The rounds after the clock leaf and diode stages repair with the check's
# margins (TOP_LATE_MARGINS), and so change only the pins that it counts.
TOP_LATE_MARGINS := 1 5
TOP_TIMING = $(TOP_LANE_TIMING)
TOP_CHECK_ENV = $(TOP_ENV)
TOP_CHECK_THREADS = $(TOP_ROUTE_THREADS)
TOP_NAME := top

define top_check
$$($(1)_STAMPS)/$(3)_extract: $$($(1)_DIR)/$(2).odb flow/top/extract.tcl flow/top/libs.tcl $$($(1)_TIMING) FORCE
	+@$$($(1)_STAMP)

$$($(1)_DIR)/$(2).spef $$($(1)_DIR)/$(2)_slow.spef $$($(1)_DIR)/$(2)_fast.spef &: $$($(1)_STAMPS)/$(3)_extract
	@echo "$$($(1)_NAME): extraction of $(2)"
	$$($(1)_TIME) env $$($(1)_CHECK_ENV) TOP_EXTRACT_STEM=$(2) openroad -threads $$($(1)_CHECK_THREADS) -exit -no_init \
	  flow/top/extract.tcl > $$($(1)_DIR)/reports/$(3)_extract.log 2>&1 || { tail -30 $$($(1)_DIR)/reports/$(3)_extract.log; exit 1; }

$$($(1)_STAMPS)/$(3)_check: $$($(1)_DIR)/$(2).odb $$($(1)_DIR)/$(2)_slow.spef $$($(1)_DIR)/$(2)_fast.spef \
  flow/top/check.tcl flow/top/limits.tcl flow/top/libs.tcl $$(TOP_SDC) $$($(1)_TIMING) FORCE
	+@$$($(1)_STAMP)

$$($(1)_DIR)/reports/$(3)_check.txt: $$($(1)_STAMPS)/$(3)_check
	@echo "$$($(1)_NAME): check of $(2) on its extraction"
	$$($(1)_TIME) env $$($(1)_CHECK_ENV) TOP_CHECK_INPUT=$(2) TOP_CHECK_REPORT=$$@ openroad -threads $$($(1)_CHECK_THREADS) -exit -no_init \
	  flow/top/check.tcl > $$($(1)_DIR)/reports/$(3)_check.log 2>&1 || { tail -30 $$($(1)_DIR)/reports/$(3)_check.log; exit 1; }
	@cat $$@
endef

define top_round
$$($(1)_STAMPS)/$(4): $$($(1)_DIR)/reports/$(3)_check.txt $$($(1)_DIR)/$(2).odb $$($(1)_DIR)/$(2)_slow.spef $$($(1)_DIR)/$(2)_fast.spef \
  flow/top/repair.tcl flow/top/limits.tcl flow/top/libs.tcl $$(TOP_SDC) $$($(1)_TIMING) FORCE
	+@$$(call stage_stamp,$$($(1)_STAMP_NAMES),$(if $(5),--setting 'margins=$(5)'))

$$($(1)_DIR)/$(4).odb: $$($(1)_STAMPS)/$(4)
	@if grep -q '^repair yes' $$($(1)_DIR)/reports/$(3)_check.txt; then \
	  setup=none; if grep -q '^  setup ' $$($(1)_DIR)/reports/$(3)_check.txt; then setup=sizing; fi; \
	  echo "$$($(1)_NAME): repair of $(2), setup repair $$$$setup"; \
	  $$($(1)_TIME) env $$($(1)_CHECK_ENV) TOP_REPAIR_SETUP=$$$$setup TOP_REPAIR_MARGINS='$(or $(5),20 20)' TOP_REPAIR_INPUT=$(2) TOP_REPAIR_OUTPUT=$(4) \
	    TOP_REPAIR_DRC=$$($(1)_DIR)/reports/$(2)_check_drc.rpt openroad -threads $$($(1)_CHECK_THREADS) -exit -no_init \
	    flow/top/repair.tcl > $$($(1)_DIR)/reports/$(4).log 2>&1 || { tail -30 $$($(1)_DIR)/reports/$(4).log; exit 1; }; \
	  grep "^repair:" $$($(1)_DIR)/reports/$(4).log; \
	else \
	  echo "$$($(1)_NAME): $(2) goes on as it is"; \
	  rm -f $$($(1)_DIR)/reports/$(4)_drc.rpt; \
	  if [ -f $$($(1)_DIR)/reports/$(2)_drc.rpt ]; then cp $$($(1)_DIR)/reports/$(2)_drc.rpt $$($(1)_DIR)/reports/$(4)_drc.rpt; fi; \
	  cp $$($(1)_DIR)/reports/$(2)_violations.txt $$($(1)_DIR)/reports/$(4)_violations.txt; \
	  cp $$($(1)_DIR)/$(2).odb $$@; \
	fi
endef

# The last check stops the flow where the database still misses
define top_gate
$$($(1)_DIR)/reports/$(3)_gate.txt: $$($(1)_DIR)/reports/$(3)_check.txt
	@if grep -q '^repair yes' $$<; then \
	  echo "$$($(1)_NAME): $(2) still misses on its extraction after the last round, so the flow stops here"; exit 1; fi
	cp $$< $$@
endef

$(eval $(call top_check,TOP,5_5_repair,5_6))
$(eval $(call top_round,TOP,5_5_repair,5_6,5_7_repair))
$(eval $(call top_check,TOP,5_7_repair,5_8))
$(eval $(call top_round,TOP,5_7_repair,5_8,5_9_repair))

# Clock leaves against sign-off's slew limit at the typical corner
# The rounds work at the slow and fast corners. This stage times the clock
# pins at typ_1p20V_25C on a fresh extraction and moves the driver of any
# leaf with a pin over 140 ps to its sinks, or copies the database on.
$(TOP_STAMPS)/5_10_extract: $(TOP_DIR)/5_9_repair.odb flow/top/extract.tcl flow/top/libs.tcl $(TOP_LANE_TIMING) FORCE
	+@$(TOP_STAMP)

$(TOP_DIR)/5_9_repair.spef $(TOP_DIR)/5_9_repair_slow.spef $(TOP_DIR)/5_9_repair_fast.spef &: $(TOP_STAMPS)/5_10_extract
	@echo "top: extraction of 5_9_repair"
	$(TOP_TIME) env TOP_EXTRACT_STEM=5_9_repair $(TOP_OPENROAD) flow/top/extract.tcl > $(TOP_DIR)/reports/5_10_extract.log 2>&1 \
	  || { tail -30 $(TOP_DIR)/reports/5_10_extract.log; exit 1; }

$(TOP_STAMPS)/5_11_clock: $(TOP_DIR)/5_9_repair.odb $(TOP_DIR)/5_9_repair.spef flow/top/clock_leaves.tcl $(TOP_SDC) \
  $(TOP_LANE_TYP_LIB) FORCE
	+@$(call stage_stamp,TOP_ROUTE_THREADS FLOW_HOME PDK_ROOT)

$(TOP_DIR)/5_11_clock.odb: $(TOP_STAMPS)/5_11_clock
	@echo "top: clock leaves of 5_9_repair at the typical corner"
	$(TOP_TIME) env $(TOP_ENV) TOP_LANE_TYP_LIB=$(TOP_LANE_TYP_LIB) TOP_CLOCK_INPUT=5_9_repair TOP_CLOCK_OUTPUT=5_11_clock \
	  TOP_CLOCK_DRC=$(TOP_DIR)/reports/5_9_repair_drc.rpt openroad -threads $(TOP_ROUTE_THREADS) -exit -no_init \
	  flow/top/clock_leaves.tcl > $(TOP_DIR)/reports/5_11_clock.log 2>&1 || { tail -30 $(TOP_DIR)/reports/5_11_clock.log; exit 1; }
	@cat $(TOP_DIR)/reports/5_11_clock_clock.txt

# Diodes at the bank pins and beside gates near the antenna limit
# The kit's rule counts a diode only from the layer that joins it, which the
# router's check does not, so each driven bank input gets a diode at its pin,
# inside the banks' clearance, and each gate near the limit one beside it.
# Only the diodes move, and their nets are routed incrementally.
$(TOP_STAMPS)/5_12_diodes: $(TOP_DIR)/5_11_clock.odb flow/top/diodes.tcl flow/top/antenna_margin.tcl flow/eco/procs.tcl \
  flow/top/libs.tcl $(TOP_SDC) $(TOP_LANE_TIMING) FORCE
	+@$(call stage_stamp,TOP_ROUTE_THREADS FLOW_HOME PDK_ROOT)

$(TOP_DIR)/5_12_diodes.odb: $(TOP_STAMPS)/5_12_diodes
	@echo "top: gates near the antenna limit without their diodes"
	$(TOP_TIME) env TOP_DIODES_INPUT=5_11_clock TOP_MARGIN_PINS=$(TOP_DIR)/reports/5_12_margin_pins.txt $(TOP_OPENROAD) \
	  flow/top/antenna_margin.tcl > $(TOP_DIR)/reports/5_12_margin.log 2>&1 || { tail -30 $(TOP_DIR)/reports/5_12_margin.log; exit 1; }
	@grep "^margin: .*ratios read" $(TOP_DIR)/reports/5_12_margin.log
	@echo "top: diodes at the bank pins and those gates, log in $(TOP_DIR)/reports/5_12_diodes.log"
	$(TOP_TIME) env $(TOP_ENV) TOP_DIODES_INPUT=5_11_clock TOP_DIODES_OUTPUT=5_12_diodes TOP_MARGIN_PINS=$(TOP_DIR)/reports/5_12_margin_pins.txt \
	  openroad -threads $(TOP_ROUTE_THREADS) -exit -no_init flow/top/diodes.tcl \
	  > $(TOP_DIR)/reports/5_12_diodes.log 2>&1 || { tail -30 $(TOP_DIR)/reports/5_12_diodes.log; exit 1; }
	@grep "^diodes: .*\(inputs\|added\|moved\|near the limit\|antenna nets\)" $(TOP_DIR)/reports/5_12_diodes.log

# Check rounds after the clock leaf and diode stages
# Both stages move cells and reroute nets after the rounds above, and a
# moved clock leaf driver shifts the clock arrival at its flops, so each is
# timed again on a fresh extraction, and so is each repair that this calls
# for. TOP_REPAIRED is the database that passed the last check, which the
# finishing stage and the reassembled top start from.
$(eval $(call top_check,TOP,5_12_diodes,5_13))
$(eval $(call top_round,TOP,5_12_diodes,5_13,5_14_repair,$(TOP_LATE_MARGINS)))
$(eval $(call top_check,TOP,5_14_repair,5_15))
$(eval $(call top_round,TOP,5_14_repair,5_15,5_16_repair,$(TOP_LATE_MARGINS)))
$(eval $(call top_check,TOP,5_16_repair,5_17))
$(eval $(call top_gate,TOP,5_16_repair,5_17))
TOP_REPAIRED := 5_16_repair
TOP_GATE := $(TOP_DIR)/reports/5_17_gate.txt

# Fill, final checks, database, DEF and netlist
$(TOP_STAMPS)/6_final: $(TOP_DIR)/$(TOP_REPAIRED).odb $(TOP_GATE) flow/top/finish.tcl flow/top/libs.tcl $(TOP_SDC) $(TOP_LANE_TIMING) FORCE
	+@$(call stage_stamp,TOP_ROUTE_THREADS FLOW_HOME PDK_ROOT)

$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v &: $(TOP_STAMPS)/6_final
	@echo "top: finishing"
	$(TOP_TIME) env $(TOP_ENV) TOP_FINISH_INPUT=$(TOP_REPAIRED) openroad -threads $(TOP_ROUTE_THREADS) -exit -no_init flow/top/finish.tcl > $(TOP_DIR)/reports/6_final.log 2>&1 \
	  || { tail -30 $(TOP_DIR)/reports/6_final.log; exit 1; }

# KLayout technology for streaming
# KLayout finds the LEF files relative to the DEF's folder, so this copy lives
# beside 6_final.def. It holds absolute paths, hence CURDIR.
TOP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_BUFFER_SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist
TOP_LANE_GDS ?= $(TOP_LANE_DIR)/6_final.gds
$(TOP_STAMPS)/klayout: $(TOP_PLATFORM)/sg13g2.lyt FORCE
	+@$(call stage_stamp,TOP_LANE_VIEWS FLOW_HOME PDK_ROOT CURDIR)

$(TOP_DIR)/klayout.lyt: $(TOP_STAMPS)/klayout
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/sg13g2.lyt --output $@ \
	  --lef-files $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(TOP_SRAM_DIR)/lef/$(TOP_BUFFER_SRAM).lef $(abspath $(TOP_LANE_LEF)) \
	  --reference-dir $(abspath $(TOP_DIR)) --map-files $(TOP_PLATFORM)/sg13g2.map

# Stream the GDS with the lanes' and banks' own layouts merged
# The SRAMs' GDS leaves some bit-cell views empty on purpose.
$(TOP_STAMPS)/6_gds: $(TOP_DIR)/6_final.def $(TOP_DIR)/klayout.lyt $(TOP_LANE_GDS) FORCE
	+@$(TOP_STAMP)

$(TOP_DIR)/6_final.gds: $(TOP_STAMPS)/6_gds
	@echo "top: GDS with $(TOP_LANE_GDS)"
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	$(TOP_TIME) klayout -zz -rd design_name=menard_top -rd in_def=$(TOP_DIR)/6_final.def \
	  -rd in_files="$(TOP_PLATFORM)/gds/sg13g2_stdcell.gds $(TOP_SRAM_DIR)/gds/$(TOP_BUFFER_SRAM).gds $(TOP_LANE_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP_DIR)/klayout.lyt -rd layer_map=$(TOP_PLATFORM)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/reports/6_gds.log 2>&1 \
	  || { tail -30 $(TOP_DIR)/reports/6_gds.log; exit 1; }

# Layout picture
$(TOP_STAMPS)/png: $(TOP_DIR)/6_final.gds scripts/layout_png.py FORCE
	+@$(TOP_STAMP)

$(TOP_DIR)/top.png: $(TOP_STAMPS)/png
	$(PYTHON) scripts/layout_png.py $(TOP_DIR)/6_final.gds $@ 2400

# Placed top against its floorplan and scan targets
top-check: $(TOP_DIR)/3_place.odb
	TOP_CHECK_DB=$(TOP_DIR)/3_place.odb $(TOP_OPENROAD) scripts/check_top_floorplan.tcl

# The same check on a copy with a turned bank, a cut chain, a moved pixel buffer, a row at the lane edge
# and a wide TopMetal2 line must fail
top-check-fault: $(TOP_DIR)/3_place.odb
	TOP_CHECK_DB=$(TOP_DIR)/3_place.odb TOP_FAULT_DB=$(TOP_DIR)/check_fault.odb $(TOP_OPENROAD) scripts/top_check_fault.tcl
	@if TOP_CHECK_DB=$(TOP_DIR)/check_fault.odb $(TOP_OPENROAD) scripts/check_top_floorplan.tcl > $(TOP_DIR)/reports/check_fault.log 2>&1; then \
	  echo "top-check-fault: the check passed a faulty layout"; exit 1; fi
	@grep -q "FAIL  buffer banks" $(TOP_DIR)/reports/check_fault.log && grep -q "FAIL  chains" $(TOP_DIR)/reports/check_fault.log \
	  && grep -q "FAIL  .*TM2.bR" $(TOP_DIR)/reports/check_fault.log \
	  && grep -q "FAIL  each of the 40 pixel ports" $(TOP_DIR)/reports/check_fault.log \
	  && grep -q "FAIL  one row above the lanes" $(TOP_DIR)/reports/check_fault.log \
	  || { echo "top-check-fault: the check missed a planted fault"; cat $(TOP_DIR)/reports/check_fault.log; exit 1; }
	@echo "top-check-fault: the check failed on each planted fault, as it must"

# The last check on a copy whose FIFO 1 entry 18 gets its clock through four
# delay cells must stop the flow on hold
top-gate-fault: $(TOP_GATE)
	@echo "top-gate-fault: four delay cells before the clock pins of FIFO 1's entry 18 in a copy of $(TOP_REPAIRED)"
	TOP_FAULT_INPUT=$(TOP_REPAIRED) TOP_FAULT_OUTPUT=gate_fault $(TOP_OPENROAD) flow/top/gate_fault.tcl \
	  > $(TOP_DIR)/reports/gate_fault.log 2>&1 || { tail -20 $(TOP_DIR)/reports/gate_fault.log; exit 1; }
	for corner in slow fast; do cp $(TOP_DIR)/$(TOP_REPAIRED)_$$corner.spef $(TOP_DIR)/gate_fault_$$corner.spef; done
	cp $(TOP_DIR)/reports/$(TOP_REPAIRED)_violations.txt $(TOP_DIR)/reports/gate_fault_violations.txt
	env $(TOP_CHECK_ENV) TOP_CHECK_INPUT=gate_fault TOP_CHECK_REPORT=$(TOP_DIR)/reports/gate_fault_check.txt \
	  openroad -threads $(TOP_CHECK_THREADS) -exit -no_init flow/top/check.tcl > $(TOP_DIR)/reports/gate_fault_check.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/reports/gate_fault_check.log; exit 1; }
	@cat $(TOP_DIR)/reports/gate_fault_check.txt
	@grep -q '^repair yes' $(TOP_DIR)/reports/gate_fault_check.txt && grep -q '^  hold -' $(TOP_DIR)/reports/gate_fault_check.txt \
	  || { echo "top-gate-fault: the last check passed a late clock at FIFO 1's entry 18"; exit 1; }
	@echo "top-gate-fault: the last check found the hold miss and would stop the flow, as it must"

# The last check on the database of run S13
# Run S13's flow (commit de175e3) sends its diode stage's database to
# finishing with no check after its clock leaf and diode stages, and that top
# missed hold at sign-off. This target builds that database on this build's
# lane in its own folder, from the commit's files, and requires this flow's
# check on a fresh extraction of it to report the hold miss and call for a
# repair, which would stop the flow at its last check.
TOP_S13_COMMIT := de175e3
TOP_S13_DIR ?= $(BUILD)/s13
TOP_S13_TOP = $(abspath $(TOP_S13_DIR))/build/menard_top

top-gate-s13: $(TOP_LANE_LEF) $(TOP_LANE_TIMING)
	@echo "top-gate-s13: the top of commit $(TOP_S13_COMMIT) to its diode stage in $(TOP_S13_DIR), log in $(TOP_S13_DIR)/build.log"
	mkdir -p $(TOP_S13_DIR)/src $(TOP_S13_DIR)/build
	git archive $(TOP_S13_COMMIT) | tar -x -C $(TOP_S13_DIR)/src
	ln -sfn $(abspath $(TOP_S13_DIR))/build $(TOP_S13_DIR)/src/build
	$(MAKE) -C $(TOP_S13_DIR)/src BUILD=build TOP_LANE_DIR=$(abspath $(TOP_LANE_DIR)) build/menard_top/5_12_diodes.odb \
	  > $(TOP_S13_DIR)/build.log 2>&1 || { tail -30 $(TOP_S13_DIR)/build.log; exit 1; }
	env $(TOP_CHECK_ENV) TOP_BUILD=$(TOP_S13_TOP) TOP_EXTRACT_STEM=5_12_diodes openroad -threads $(TOP_CHECK_THREADS) -exit -no_init \
	  flow/top/extract.tcl > $(TOP_S13_DIR)/extract.log 2>&1 || { tail -20 $(TOP_S13_DIR)/extract.log; exit 1; }
	env $(TOP_CHECK_ENV) TOP_BUILD=$(TOP_S13_TOP) TOP_CHECK_INPUT=5_12_diodes TOP_CHECK_REPORT=$(TOP_S13_DIR)/check.txt \
	  openroad -threads $(TOP_CHECK_THREADS) -exit -no_init flow/top/check.tcl > $(TOP_S13_DIR)/check.log 2>&1 \
	  || { tail -20 $(TOP_S13_DIR)/check.log; exit 1; }
	@cat $(TOP_S13_DIR)/check.txt
	@grep -q '^repair yes' $(TOP_S13_DIR)/check.txt && grep -q '^  hold -' $(TOP_S13_DIR)/check.txt \
	  || { echo "top-gate-s13: the check passed run S13's database"; exit 1; }
	@echo "top-gate-s13: the check found run S13's hold miss and would stop the flow, as it must"

# A round on the database of commit f6f1970's second repair round
# At that commit the rounds left two flop outputs within 5% of their load
# limit, whose routed nets carry about twice their placement estimate, and
# the top flow stopped at its last check on them. This target builds that
# database from the commit's files in its own folder, the lane first as make
# signoff does, and requires the check on it to count both pins. It then
# runs this flow's round on it and requires the check after the round to
# count neither. TOP_LOADS_SCRIPT names the round's script and
# TOP_LOADS_LABEL its output, so the commit's own round can be run the same
# way and must fail.
TOP_LOADS_COMMIT := f6f1970
TOP_LOADS_DIR ?= $(BUILD)/loads
TOP_LOADS_TOP = $(abspath $(TOP_LOADS_DIR))/build/menard_top
TOP_LOADS_SCRIPT ?= flow/top/repair.tcl
TOP_LOADS_LABEL ?= round
TOP_LOADS_PINS := 'u_buffer/bank_write_address[3]$$_DFF_P_/Q' 'g_link[1].u_link/g_up[1].code_data_q[13]$$_DFF_P_/Q'
TOP_LOADS_VIEWS = $(abspath $(TOP_LOADS_DIR))/build/menard_lane/views
TOP_LOADS_ENV = TOP_BUILD=$(TOP_LOADS_TOP) TOP_SDC=$(TOP_SDC) TOP_LANE_LEF=$(TOP_LOADS_VIEWS)/menard_lane.lef \
  TOP_LANE_SLOW_LIB=$(TOP_LOADS_VIEWS)/menard_lane_slow.lib TOP_LANE_FAST_LIB=$(TOP_LOADS_VIEWS)/menard_lane_fast.lib

top-round-loads:
	@echo "top-round-loads: the top of commit $(TOP_LOADS_COMMIT) to its second repair round in $(TOP_LOADS_DIR), log in $(TOP_LOADS_DIR)/build.log"
	mkdir -p $(TOP_LOADS_DIR)/src $(TOP_LOADS_DIR)/build
	test -f $(TOP_LOADS_DIR)/src/Makefile || git archive $(TOP_LOADS_COMMIT) | tar -x -C $(TOP_LOADS_DIR)/src
	ln -sfn $(abspath $(TOP_LOADS_DIR))/build $(TOP_LOADS_DIR)/src/build
	$(MAKE) -C $(TOP_LOADS_DIR)/src BUILD=build lane-final lane-abstract \
	  > $(TOP_LOADS_DIR)/build.log 2>&1 || { tail -30 $(TOP_LOADS_DIR)/build.log; exit 1; }
	$(MAKE) -C $(TOP_LOADS_DIR)/src BUILD=build build/menard_top/5_5_repair.odb \
	  >> $(TOP_LOADS_DIR)/build.log 2>&1 || { tail -30 $(TOP_LOADS_DIR)/build.log; exit 1; }
	@echo "top-round-loads: extraction and check of 5_5_repair"
	env $(TOP_LOADS_ENV) TOP_EXTRACT_STEM=5_5_repair openroad -threads $(TOP_CHECK_THREADS) -exit -no_init \
	  flow/top/extract.tcl > $(TOP_LOADS_DIR)/extract_5_5_repair.log 2>&1 || { tail -20 $(TOP_LOADS_DIR)/extract_5_5_repair.log; exit 1; }
	env $(TOP_LOADS_ENV) TOP_CHECK_INPUT=5_5_repair TOP_CHECK_REPORT=$(TOP_LOADS_DIR)/check_5_5_repair.txt \
	  openroad -threads $(TOP_CHECK_THREADS) -exit -no_init flow/top/check.tcl > $(TOP_LOADS_DIR)/check_5_5_repair.log 2>&1 \
	  || { tail -20 $(TOP_LOADS_DIR)/check_5_5_repair.log; exit 1; }
	@cat $(TOP_LOADS_DIR)/check_5_5_repair.txt
	@for pin in $(TOP_LOADS_PINS); do tr -d '\\' < $(TOP_LOADS_DIR)/check_5_5_repair.txt | grep -qF "near_limit max_capacitance $$pin " \
	  || { echo "top-round-loads: the check on 5_5_repair does not count $$pin, so the database is not the one of the fault"; exit 1; }; done
	@echo "top-round-loads: round $(TOP_LOADS_LABEL) by $(TOP_LOADS_SCRIPT)"
	setup=none; if grep -q '^  setup ' $(TOP_LOADS_DIR)/check_5_5_repair.txt; then setup=sizing; fi; \
	env $(TOP_LOADS_ENV) TOP_REPAIR_SETUP=$$setup TOP_REPAIR_MARGINS='20 20' TOP_REPAIR_INPUT=5_5_repair TOP_REPAIR_OUTPUT=$(TOP_LOADS_LABEL) \
	  TOP_REPAIR_DRC=$(TOP_LOADS_TOP)/reports/5_5_repair_check_drc.rpt openroad -threads $(TOP_CHECK_THREADS) -exit -no_init \
	  $(TOP_LOADS_SCRIPT) > $(TOP_LOADS_DIR)/$(TOP_LOADS_LABEL).log 2>&1 || { tail -30 $(TOP_LOADS_DIR)/$(TOP_LOADS_LABEL).log; exit 1; }
	@grep "^repair:" $(TOP_LOADS_DIR)/$(TOP_LOADS_LABEL).log
	env $(TOP_LOADS_ENV) TOP_EXTRACT_STEM=$(TOP_LOADS_LABEL) openroad -threads $(TOP_CHECK_THREADS) -exit -no_init \
	  flow/top/extract.tcl > $(TOP_LOADS_DIR)/extract_$(TOP_LOADS_LABEL).log 2>&1 || { tail -20 $(TOP_LOADS_DIR)/extract_$(TOP_LOADS_LABEL).log; exit 1; }
	env $(TOP_LOADS_ENV) TOP_CHECK_INPUT=$(TOP_LOADS_LABEL) TOP_CHECK_REPORT=$(TOP_LOADS_DIR)/check_$(TOP_LOADS_LABEL).txt \
	  openroad -threads $(TOP_CHECK_THREADS) -exit -no_init flow/top/check.tcl > $(TOP_LOADS_DIR)/check_$(TOP_LOADS_LABEL).log 2>&1 \
	  || { tail -20 $(TOP_LOADS_DIR)/check_$(TOP_LOADS_LABEL).log; exit 1; }
	@cat $(TOP_LOADS_DIR)/check_$(TOP_LOADS_LABEL).txt
	@for pin in $(TOP_LOADS_PINS); do if tr -d '\\' < $(TOP_LOADS_DIR)/check_$(TOP_LOADS_LABEL).txt | grep -qF " $$pin "; then \
	  echo "top-round-loads: $$pin is still near its limit after the round"; exit 1; fi; done
	@echo "top-round-loads: neither flop output is near its load limit after the round"

top-clean:
	rm -rf $(TOP_DIR)
