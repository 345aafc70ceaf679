# Top reassembled on the ECO'd lane

TOP_ECO_DIR := $(BUILD)/menard_top_eco
TOP_ECO_BASE ?= $(TOP_DIR)
TOP_ECO_LANE ?= $(BUILD)/menard_lane_eco
TOP_ECO_LANE_VIEWS ?= $(TOP_ECO_LANE)/views
TOP_ECO_LANE_GDS ?= $(TOP_ECO_LANE)/6_final.gds
# Views that the signed-off top was built and timed on
TOP_ECO_BASE_VIEWS ?= $(TOP_LANE_VIEWS)
TOP_ECO_THREADS ?= 4
TOP_ECO_STAMPS := $(TOP_ECO_DIR)/stamps
TOP_ECO_STAMP_NAMES := TOP_ECO_THREADS TOP_ECO_BASE TOP_ECO_LANE FLOW_HOME PDK_ROOT
TOP_ECO_STAMP = $(call stage_stamp,$(TOP_ECO_STAMP_NAMES))
TOP_ECO_TIME = /usr/bin/time -f "$(@F) %e s" -a -o $(TOP_ECO_DIR)/reports/run_times.txt
top_eco_env = TOP_BUILD=$(2) TOP_SDC=$(TOP_SDC) TOP_LANE_LEF=$(1)/menard_lane.lef \
  TOP_LANE_SLOW_LIB=$(1)/menard_lane_slow.lib TOP_LANE_FAST_LIB=$(1)/menard_lane_fast.lib
TOP_ECO_OPENROAD = env $(call top_eco_env,$(TOP_ECO_LANE_VIEWS),$(TOP_ECO_DIR)) openroad -threads $(TOP_ECO_THREADS) -exit -no_init
TOP_ECO_TIMING := $(TOP_ECO_LANE_VIEWS)/menard_lane_slow.lib $(TOP_ECO_LANE_VIEWS)/menard_lane_fast.lib

.PHONY: top-eco top-eco-fault top-eco-clean

top-eco: $(TOP_ECO_DIR)/6_final.odb $(TOP_ECO_DIR)/6_final.gds $(TOP_ECO_DIR)/reports/lane_gds.txt \
  $(TOP_ECO_DIR)/reports/6_final_new_views_figures.txt
	@cat $(TOP_ECO_DIR)/reports/lane_abstract.txt
	@sed -n '1,/^$$/p' $(TOP_ECO_DIR)/reports/eco_repair.txt
	@sed -n '/^setup_ns/,$$p' $(TOP_ECO_DIR)/reports/6_final_new_views_figures.txt
	@cat $(TOP_ECO_DIR)/reports/lane_gds.txt

# Copy the signed-off top as it was before fill
# The top's own finishing stage then fills this one as it filled the
# signed-off top, and a repair round needs rows without fill. The netlist from
# synthesis holds the lanes as black boxes, so it stands for this top too.
$(TOP_ECO_STAMPS)/start: $(TOP_ECO_BASE)/$(TOP_REPAIRED).odb $(TOP_ECO_BASE)/6_final.odb $(TOP_ECO_BASE)/1_synth.v \
  $(TOP_ECO_BASE)/reports/$(TOP_REPAIRED)_violations.txt FORCE
	+@$(TOP_ECO_STAMP)

$(TOP_ECO_DIR)/5_5_base.odb $(TOP_ECO_DIR)/1_synth.v &: $(TOP_ECO_STAMPS)/start
	@echo "top ECO: copying the routed top from $(TOP_ECO_BASE)"
	@mkdir -p $(TOP_ECO_DIR)/reports
	cp $(TOP_ECO_BASE)/reports/$(TOP_REPAIRED)_violations.txt $(TOP_ECO_DIR)/reports/5_5_base_violations.txt
	rm -f $(TOP_ECO_DIR)/reports/5_5_base_drc.rpt
	if [ -f $(TOP_ECO_BASE)/reports/$(TOP_REPAIRED)_drc.rpt ]; then \
	  cp $(TOP_ECO_BASE)/reports/$(TOP_REPAIRED)_drc.rpt $(TOP_ECO_DIR)/reports/5_5_base_drc.rpt; fi
	cp $(TOP_ECO_BASE)/1_synth.v $(TOP_ECO_DIR)/1_synth.v
	cp $(TOP_ECO_BASE)/$(TOP_REPAIRED).odb $(TOP_ECO_DIR)/5_5_base.odb

# Check that the new abstract has the outline, pins and obstructions of the old
$(TOP_ECO_STAMPS)/abstract: $(TOP_ECO_DIR)/5_5_base.odb $(TOP_ECO_LANE_VIEWS)/menard_lane.lef flow/top_eco/abstract.tcl FORCE
	+@$(TOP_ECO_STAMP)

$(TOP_ECO_DIR)/reports/lane_abstract.txt: $(TOP_ECO_STAMPS)/abstract
	@echo "top ECO: lane abstract $(TOP_ECO_LANE_VIEWS)/menard_lane.lef against the routed top"
	TOP_ECO_DB=$(TOP_ECO_DIR)/5_5_base.odb TOP_ECO_ABSTRACT_REPORT=$@ $(TOP_ECO_OPENROAD) flow/top_eco/abstract.tcl \
	  > $(TOP_ECO_DIR)/reports/lane_abstract.log 2>&1 || { tail -25 $(TOP_ECO_DIR)/reports/lane_abstract.log; exit 1; }

# Extract the routed top and scale it for the corners
$(TOP_ECO_STAMPS)/5_5_extract: $(TOP_ECO_DIR)/5_5_base.odb flow/top/extract.tcl flow/top/libs.tcl FORCE
	+@$(TOP_ECO_STAMP)

$(TOP_ECO_DIR)/5_5_base.spef $(TOP_ECO_DIR)/5_5_base_slow.spef $(TOP_ECO_DIR)/5_5_base_fast.spef &: $(TOP_ECO_STAMPS)/5_5_extract
	@echo "top ECO: extraction of the routed top"
	$(TOP_ECO_TIME) env TOP_EXTRACT_STEM=5_5_base $(TOP_ECO_OPENROAD) flow/top/extract.tcl \
	  > $(TOP_ECO_DIR)/reports/5_5_extract.log 2>&1 || { tail -30 $(TOP_ECO_DIR)/reports/5_5_extract.log; exit 1; }

# Time a database on a set of lane views
# 1 label, 2 database, 3 parasitics stem, 4 lane views
define top_eco_timing
$$(TOP_ECO_STAMPS)/$(1): $(2) $(3)_slow.spef $(3)_fast.spef $(4)/menard_lane_slow.lib $(4)/menard_lane_fast.lib \
  flow/top_eco/timing.tcl flow/top/libs.tcl $$(TOP_SDC) FORCE
	+@$$(TOP_ECO_STAMP)

$$(TOP_ECO_DIR)/reports/$(1)_figures.txt: $$(TOP_ECO_STAMPS)/$(1)
	@echo "top ECO: timing of $(notdir $(2)) on $(4)"
	$$(TOP_ECO_TIME) env $$(call top_eco_env,$(4),$$(TOP_ECO_DIR)) TOP_ECO_LABEL=$(1) TOP_ECO_DB=$(2) TOP_ECO_SPEF=$(3) \
	  openroad -threads $$(TOP_ECO_THREADS) -exit -no_init flow/top_eco/timing.tcl > $$(TOP_ECO_DIR)/reports/$(1).log 2>&1 \
	  || { tail -30 $$(TOP_ECO_DIR)/reports/$(1).log; exit 1; }
endef
$(eval $(call top_eco_timing,5_5_base_views,$(TOP_ECO_DIR)/5_5_base.odb,$(TOP_ECO_DIR)/5_5_base,$(TOP_ECO_BASE_VIEWS)))
$(eval $(call top_eco_timing,5_5_new_views,$(TOP_ECO_DIR)/5_5_base.odb,$(TOP_ECO_DIR)/5_5_base,$(TOP_ECO_LANE_VIEWS)))

# One repair round, only where the new views call for it
$(TOP_ECO_STAMPS)/5_5_repair: $(TOP_ECO_DIR)/5_5_base.odb $(TOP_ECO_DIR)/5_5_base_slow.spef $(TOP_ECO_DIR)/5_5_base_fast.spef \
  $(TOP_ECO_DIR)/reports/5_5_base_views_figures.txt $(TOP_ECO_DIR)/reports/5_5_new_views_figures.txt \
  $(TOP_ECO_DIR)/reports/lane_abstract.txt flow/top_eco/decide.tcl flow/top/repair.tcl flow/top/limits.tcl flow/top/libs.tcl $(TOP_SDC) $(TOP_ECO_TIMING) FORCE
	+@$(TOP_ECO_STAMP)

$(TOP_ECO_DIR)/5_5_repair.odb: $(TOP_ECO_STAMPS)/5_5_repair
	tclsh flow/top_eco/decide.tcl $(TOP_ECO_DIR)/reports/5_5_base_views_figures.txt \
	  $(TOP_ECO_DIR)/reports/5_5_new_views_figures.txt $(TOP_ECO_DIR)/reports/eco_repair.txt
	@if grep -q '^repair yes' $(TOP_ECO_DIR)/reports/eco_repair.txt; then \
	  echo "top ECO: repair round on the new views"; \
	  $(TOP_ECO_TIME) env $(call top_eco_env,$(TOP_ECO_LANE_VIEWS),$(TOP_ECO_DIR)) TOP_REPAIR_SETUP=sizing TOP_REPAIR_INPUT=5_5_base TOP_REPAIR_OUTPUT=5_5_repair \
	    TOP_REPAIR_DRC=$(TOP_ECO_DIR)/reports/5_5_base_drc.rpt openroad -threads $(TOP_ECO_THREADS) -exit -no_init \
	    flow/top/repair.tcl > $(TOP_ECO_DIR)/reports/5_5_repair.log 2>&1 || { tail -30 $(TOP_ECO_DIR)/reports/5_5_repair.log; exit 1; }; \
	  grep "^repair:" $(TOP_ECO_DIR)/reports/5_5_repair.log; \
	else \
	  echo "top ECO: no repair, the routed top goes on as it is"; \
	  cp $(TOP_ECO_DIR)/reports/5_5_base_violations.txt $(TOP_ECO_DIR)/reports/5_5_repair_violations.txt; \
	  cp $(TOP_ECO_DIR)/5_5_base.odb $@; \
	fi

# Diodes at the bank pins, routed incrementally
$(TOP_ECO_STAMPS)/5_6_diodes: $(TOP_ECO_DIR)/5_5_repair.odb flow/top/diodes.tcl flow/top/antenna_margin.tcl \
  flow/eco/procs.tcl flow/top/libs.tcl $(TOP_SDC) $(TOP_ECO_TIMING) FORCE
	+@$(TOP_ECO_STAMP)

$(TOP_ECO_DIR)/5_6_diodes.odb: $(TOP_ECO_STAMPS)/5_6_diodes
	@echo "top ECO: gates near the antenna limit without their diodes"
	$(TOP_ECO_TIME) env TOP_DIODES_INPUT=5_5_repair TOP_MARGIN_PINS=$(TOP_ECO_DIR)/reports/5_6_margin_pins.txt $(TOP_ECO_OPENROAD) \
	  flow/top/antenna_margin.tcl > $(TOP_ECO_DIR)/reports/5_6_margin.log 2>&1 || { tail -30 $(TOP_ECO_DIR)/reports/5_6_margin.log; exit 1; }
	@grep "^margin: .*ratios read" $(TOP_ECO_DIR)/reports/5_6_margin.log
	@echo "top ECO: diodes at the bank pins and those gates, log in $(TOP_ECO_DIR)/reports/5_6_diodes.log"
	$(TOP_ECO_TIME) env TOP_DIODES_INPUT=5_5_repair TOP_DIODES_OUTPUT=5_6_diodes TOP_MARGIN_PINS=$(TOP_ECO_DIR)/reports/5_6_margin_pins.txt \
	  $(TOP_ECO_OPENROAD) flow/top/diodes.tcl \
	  > $(TOP_ECO_DIR)/reports/5_6_diodes.log 2>&1 || { tail -30 $(TOP_ECO_DIR)/reports/5_6_diodes.log; exit 1; }
	@grep "^diodes: .*\(inputs\|added\|moved\|near the limit\|antenna nets\)" $(TOP_ECO_DIR)/reports/5_6_diodes.log

# Check rounds after the repair and diode stages, as for the base top
TOP_ECO_CHECK_ENV = $(call top_eco_env,$(TOP_ECO_LANE_VIEWS),$(TOP_ECO_DIR))
TOP_ECO_CHECK_THREADS = $(TOP_ECO_THREADS)
TOP_ECO_NAME := top ECO
$(eval $(call top_check,TOP_ECO,5_6_diodes,5_7))
$(eval $(call top_round,TOP_ECO,5_6_diodes,5_7,5_8_repair,$(TOP_LATE_MARGINS)))
$(eval $(call top_check,TOP_ECO,5_8_repair,5_9))
$(eval $(call top_round,TOP_ECO,5_8_repair,5_9,5_10_repair,$(TOP_LATE_MARGINS)))
$(eval $(call top_check,TOP_ECO,5_10_repair,5_11))
$(eval $(call top_gate,TOP_ECO,5_10_repair,5_11))

# Fill, final checks, database, DEF, netlist and parasitics, as for the base top
$(TOP_ECO_STAMPS)/6_final: $(TOP_ECO_DIR)/5_10_repair.odb $(TOP_ECO_DIR)/reports/5_11_gate.txt flow/top/finish.tcl flow/top/libs.tcl $(TOP_SDC) $(TOP_ECO_TIMING) FORCE
	+@$(TOP_ECO_STAMP)

$(TOP_ECO_DIR)/6_final.odb $(TOP_ECO_DIR)/6_final.def $(TOP_ECO_DIR)/6_final.v $(TOP_ECO_DIR)/6_final.spef &: $(TOP_ECO_STAMPS)/6_final
	@echo "top ECO: finishing"
	$(TOP_ECO_TIME) env TOP_FINISH_INPUT=5_10_repair $(TOP_ECO_OPENROAD) flow/top/finish.tcl > $(TOP_ECO_DIR)/reports/6_final.log 2>&1 \
	  || { tail -30 $(TOP_ECO_DIR)/reports/6_final.log; exit 1; }

# Time the finished top on the new views
# The extraction goes to a folder of its own, so that it leaves the
# finishing stage's 6_final.spef alone.
$(TOP_ECO_STAMPS)/6_extract: $(TOP_ECO_DIR)/6_final.odb flow/top/extract.tcl flow/top/libs.tcl FORCE
	+@$(TOP_ECO_STAMP)

$(TOP_ECO_DIR)/timing/6_final_slow.spef $(TOP_ECO_DIR)/timing/6_final_fast.spef &: $(TOP_ECO_STAMPS)/6_extract
	@echo "top ECO: extraction of the finished top"
	@mkdir -p $(TOP_ECO_DIR)/timing
	ln -sf ../6_final.odb $(TOP_ECO_DIR)/timing/6_final.odb
	$(TOP_ECO_TIME) env $(call top_eco_env,$(TOP_ECO_LANE_VIEWS),$(TOP_ECO_DIR)/timing) TOP_EXTRACT_STEM=6_final \
	  openroad -threads $(TOP_ECO_THREADS) -exit -no_init flow/top/extract.tcl > $(TOP_ECO_DIR)/reports/6_extract.log 2>&1 \
	  || { tail -30 $(TOP_ECO_DIR)/reports/6_extract.log; exit 1; }

$(eval $(call top_eco_timing,6_final_new_views,$(TOP_ECO_DIR)/6_final.odb,$(TOP_ECO_DIR)/timing/6_final,$(TOP_ECO_LANE_VIEWS)))

# KLayout technology with the new abstract, beside 6_final.def
$(TOP_ECO_STAMPS)/klayout: $(TOP_PLATFORM)/sg13g2.lyt FORCE
	+@$(call stage_stamp,TOP_ECO_LANE_VIEWS FLOW_HOME PDK_ROOT CURDIR)

$(TOP_ECO_DIR)/klayout.lyt: $(TOP_ECO_STAMPS)/klayout
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/sg13g2.lyt --output $@ \
	  --lef-files $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(TOP_SRAM_DIR)/lef/$(TOP_BUFFER_SRAM).lef $(abspath $(TOP_ECO_LANE_VIEWS)/menard_lane.lef) \
	  --reference-dir $(abspath $(TOP_ECO_DIR)) --map-files $(TOP_PLATFORM)/sg13g2.map

# Stream the GDS with the ECO'd lane's layout merged
$(TOP_ECO_STAMPS)/6_gds: $(TOP_ECO_DIR)/6_final.def $(TOP_ECO_DIR)/klayout.lyt $(TOP_ECO_LANE_GDS) FORCE
	+@$(TOP_ECO_STAMP)

$(TOP_ECO_DIR)/6_final.gds: $(TOP_ECO_STAMPS)/6_gds
	@echo "top ECO: GDS with $(TOP_ECO_LANE_GDS)"
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	$(TOP_ECO_TIME) klayout -zz -rd design_name=menard_top -rd in_def=$(TOP_ECO_DIR)/6_final.def \
	  -rd in_files="$(TOP_PLATFORM)/gds/sg13g2_stdcell.gds $(TOP_SRAM_DIR)/gds/$(TOP_BUFFER_SRAM).gds $(TOP_ECO_LANE_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP_ECO_DIR)/klayout.lyt -rd layer_map=$(TOP_PLATFORM)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_ECO_DIR)/reports/6_gds.log 2>&1 \
	  || { tail -30 $(TOP_ECO_DIR)/reports/6_gds.log; exit 1; }

# Check that the lane cell in the merged GDS is the ECO'd lane's
# The XOR is hierarchical, and a layer that only one file has counts as empty
# in the other, so that it shows as a difference.
top_eco_xor = strmxor -u -l -ta menard_lane -tb menard_lane $(1) $(2)

$(TOP_ECO_STAMPS)/lane_gds: $(TOP_ECO_DIR)/6_final.gds $(TOP_ECO_LANE_GDS) FORCE
	+@$(TOP_ECO_STAMP)

$(TOP_ECO_DIR)/reports/lane_gds.txt: $(TOP_ECO_STAMPS)/lane_gds
	@echo "top ECO: XOR of menard_lane in $(TOP_ECO_DIR)/6_final.gds against $(TOP_ECO_LANE_GDS)"
	$(TOP_ECO_TIME) $(call top_eco_xor,$(TOP_ECO_DIR)/6_final.gds,$(TOP_ECO_LANE_GDS)) \
	  > $(TOP_ECO_DIR)/reports/lane_gds.log 2>&1 || { tail -30 $(TOP_ECO_DIR)/reports/lane_gds.log; \
	  echo "top ECO: the lane in the merged GDS is not the one in $(TOP_ECO_LANE_GDS)"; exit 1; }
	grep -q "^No differences found" $(TOP_ECO_DIR)/reports/lane_gds.log
	{ echo "Lane cell menard_lane of $(TOP_ECO_DIR)/6_final.gds against $(TOP_ECO_LANE_GDS): no XOR differences"; \
	  sha256sum $(TOP_ECO_DIR)/6_final.gds $(TOP_ECO_LANE_GDS); } > $@

# Both checks on bad inputs, where they must fail
# The abstract check gets a copy of the new abstract with the first pin
# shape of its first pin moved 0.48 um east, and the XOR the base lane's GDS,
# which the ECO changed.
TOP_ECO_FAULT := $(TOP_ECO_DIR)/fault
top-eco-fault: $(TOP_ECO_DIR)/reports/lane_abstract.txt $(TOP_ECO_DIR)/reports/lane_gds.txt
	@mkdir -p $(TOP_ECO_FAULT)
	awk '/^ *PIN / && !pin { pin = 1 } pin && !moved && $$1 == "RECT" { $$2 += 0.48; $$4 += 0.48; moved = 1 } { print }' \
	  $(TOP_ECO_LANE_VIEWS)/menard_lane.lef > $(TOP_ECO_FAULT)/menard_lane.lef
	@if cmp -s $(TOP_ECO_LANE_VIEWS)/menard_lane.lef $(TOP_ECO_FAULT)/menard_lane.lef; then \
	  echo "top-eco-fault: no pin shape was moved"; exit 1; fi
	@if env $(call top_eco_env,$(TOP_ECO_FAULT),$(TOP_ECO_FAULT)) TOP_ECO_DB=$(TOP_ECO_DIR)/5_5_base.odb \
	  TOP_ECO_ABSTRACT_REPORT=$(TOP_ECO_FAULT)/lane_abstract.txt openroad -threads $(TOP_ECO_THREADS) -exit -no_init \
	  flow/top_eco/abstract.tcl > $(TOP_ECO_FAULT)/abstract.log 2>&1; then \
	  echo "top-eco-fault: the abstract check passed a moved pin"; exit 1; fi
	@grep "only in $(TOP_ECO_FAULT)/menard_lane.lef: pin" $(TOP_ECO_FAULT)/abstract.log \
	  || { echo "top-eco-fault: the abstract check failed, but not on the moved pin"; tail -5 $(TOP_ECO_FAULT)/abstract.log; exit 1; }
	@if $(call top_eco_xor,$(TOP_ECO_DIR)/6_final.gds,$(TOP_LANE_GDS)) > $(TOP_ECO_FAULT)/xor.log 2>&1; then \
	  echo "top-eco-fault: the XOR found the base lane equal to the merged one"; exit 1; fi
	@grep -q "^Result summary" $(TOP_ECO_FAULT)/xor.log \
	  || { echo "top-eco-fault: the XOR failed without a result"; tail -5 $(TOP_ECO_FAULT)/xor.log; exit 1; }
	@echo "top-eco-fault: XOR against $(TOP_LANE_GDS): $$(grep -c '^ *[0-9]*/[0-9]* ' $(TOP_ECO_FAULT)/xor.log) layers differ"
	@echo "top-eco-fault: both checks failed on their bad inputs, as they must"

top-eco-clean:
	rm -rf $(TOP_ECO_DIR)
