# Lane ECO stages

LANE_ECO_DIR := $(BUILD)/menard_lane_eco
LANE_ECO_ORFS := $(LANE_ECO_DIR)/orfs
LANE_ECO_ORFS_RESULTS := $(LANE_ECO_ORFS)/results/ihp-sg13g2/menard_lane/base
LANE_ECO_ORFS_REPORTS := $(LANE_ECO_ORFS)/reports/ihp-sg13g2/menard_lane/base
LANE_ECO_DESIGN ?= designs/menard_lane_eco.json
# The patched sources are written by this target before synthesis reads them.
LANE_ECO_SOURCES ?= eco-src
LANE_ECO_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LANE_ECO_DESIGN))
LANE_ECO_BASE ?= $(BUILD)/menard_lane
LANE_ECO_THREADS ?= 3
LANE_ECO_OPENROAD = env LANE_BUILD=$(LANE_ECO_DIR) LANE_ECO_BASE=$(LANE_ECO_BASE) LANE_THREADS=$(LANE_ECO_THREADS) \
  openroad -threads $(LANE_ECO_THREADS) -exit -no_init
LANE_ECO_TIME = /usr/bin/time -f "$(@F) %e s" -a -o $(LANE_ECO_DIR)/reports/run_times.txt
LANE_ECO_VIEWS := $(LANE_ECO_DIR)/views
LANE_ECO_STAMPS := $(LANE_ECO_DIR)/stamps
LANE_ECO_STAMP = $(call stage_stamp,LANE_ECO_THREADS LANE_ECO_BASE FLOW_HOME PDK_ROOT)
LANE_ECO_SDC := $(LANE_SDC) constraints/menard_lane_shift.sdc
LANE_ECO_CORNERS := slow fast
LANE_ECO_CASES := $(foreach state,before after,$(foreach mode,func shift,$(foreach corner,$(LANE_ECO_CORNERS),$(state)_$(mode)_$(corner))))
LANE_ECO_BEFORE := $(filter before_%,$(LANE_ECO_CASES))
LANE_ECO_AFTER := $(filter after_%,$(LANE_ECO_CASES))

.PHONY: lane-eco lane-eco-synth lane-eco-summary-fault lane-eco-picture lane-eco-clean

lane-eco: $(LANE_ECO_DIR)/reports/eco_edits.txt $(LANE_ECO_DIR)/6_final.gds $(LANE_ECO_DIR)/reports/eco_timing.txt \
  $(foreach view,menard_lane.lef menard_lane_slow.lib menard_lane_typ.lib menard_lane_fast.lib,$(LANE_ECO_VIEWS)/$(view))
	@sed -n '/^Summary/,/^$$/p' $(LANE_ECO_DIR)/reports/eco_edits.txt
	@cat $(LANE_ECO_DIR)/reports/eco_timing.txt

lane-eco-synth: $(LANE_ECO_DIR)/1_synth.v

# Synthesis of the patched RTL with the lane's own settings
# The file list is read when the recipe runs, after the patched copy exists.
$(LANE_ECO_STAMPS)/1_synth: $(LANE_ECO_DESIGN) flow/lane/config.mk $(LANE_SDC) FORCE | $(LANE_ECO_SOURCES)
	+@sh scripts/stage_inputs.sh $@ --setting 'LANE_ECO_THREADS=$(LANE_ECO_THREADS)' --setting 'FLOW_HOME=$(FLOW_HOME)' \
	  $(filter-out FORCE,$^) $(LANE_ECO_RTL)

$(LANE_ECO_DIR)/1_synth.v: $(LANE_ECO_STAMPS)/1_synth
	@mkdir -p $(LANE_ECO_DIR)/reports
	@echo "lane ECO: synthesis of $(LANE_ECO_DESIGN) in $(LANE_ECO_ORFS)"
	rm -rf $(LANE_ECO_ORFS)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(abspath $(LANE_ECO_ORFS)) \
	  LANE_DESIGN=$(abspath $(LANE_ECO_DESIGN)) \
	  NUM_CORES=$(LANE_ECO_THREADS) $(abspath $(LANE_ECO_ORFS_RESULTS))/1_2_yosys.v > $(LANE_ECO_DIR)/reports/synth.log 2>&1 \
	  || { tail -40 $(LANE_ECO_DIR)/reports/synth.log; exit 1; }
	cp $(LANE_ECO_ORFS_REPORTS)/synth_stat.txt $(LANE_ECO_DIR)/reports/synth_stat.txt
	cp $(LANE_ECO_ORFS_RESULTS)/1_2_yosys.v $@

# Registers whose inputs changed
# Each register input of the patched netlist is proved against the base one,
# since synthesis maps modules beside the change differently too.
$(LANE_ECO_STAMPS)/registers: $(LANE_ECO_DIR)/1_synth.v $(LANE_ECO_BASE)/1_synth.v flow/lane_eco/registers.tcl FORCE
	+@$(LANE_ECO_STAMP)

$(LANE_ECO_DIR)/reports/eco_registers.txt $(LANE_ECO_DIR)/compare/names.txt &: $(LANE_ECO_STAMPS)/registers
	@echo "lane ECO: register inputs against the base netlist"
	@mkdir -p $(LANE_ECO_DIR)/compare
	LANE_ECO_BASE_NETLIST=$(LANE_ECO_BASE)/1_synth.v LANE_ECO_NETLIST=$(LANE_ECO_DIR)/1_synth.v \
	  LANE_ECO_WORK=$(LANE_ECO_DIR)/compare LANE_ECO_REPORT=$(LANE_ECO_DIR)/reports/eco_registers.txt \
	  LANE_ECO_NAMES=$(LANE_ECO_DIR)/compare/names.txt \
	  $(LANE_ECO_TIME) yosys -q -c flow/lane_eco/registers.tcl > $(LANE_ECO_DIR)/reports/registers.log 2>&1 \
	  || { tail -20 $(LANE_ECO_DIR)/reports/registers.log; exit 1; }
	@sed -n '/^changed [a-z]/p' $(LANE_ECO_DIR)/reports/eco_registers.txt

# Fan-in cones of the changed inputs in the patched netlist
$(LANE_ECO_STAMPS)/cones: $(LANE_ECO_DIR)/1_synth.v $(LANE_ECO_DIR)/reports/eco_registers.txt $(LANE_ECO_DIR)/compare/names.txt \
  flow/lane_eco/cones.tcl FORCE
	+@$(LANE_ECO_STAMP)

$(LANE_ECO_DIR)/compare/cones.txt: $(LANE_ECO_STAMPS)/cones
	@echo "lane ECO: fan-in cones"
	LANE_ECO_NETLIST=$(LANE_ECO_DIR)/1_synth.v LANE_ECO_CHANGES=$(LANE_ECO_DIR)/reports/eco_registers.txt \
	  LANE_ECO_NAMES=$(LANE_ECO_DIR)/compare/names.txt LANE_ECO_CONES=$@ \
	  $(LANE_ECO_OPENROAD) flow/lane_eco/cones.tcl > $(LANE_ECO_DIR)/reports/cones.log 2>&1 \
	  || { tail -20 $(LANE_ECO_DIR)/reports/cones.log; exit 1; }
	@grep "^cones: .* cells to copy" $(LANE_ECO_DIR)/reports/cones.log

# Parasitics of the base lane, nominal and scaled to each corner
$(LANE_ECO_STAMPS)/base_spef: $(LANE_ECO_BASE)/6_final.odb flow/lane_eco/extract.tcl flow/lane/libs.tcl FORCE
	+@$(LANE_ECO_STAMP)

$(LANE_ECO_DIR)/base.spef $(LANE_ECO_CORNERS:%=$(LANE_ECO_DIR)/base_%.spef) &: $(LANE_ECO_STAMPS)/base_spef
	@echo "lane ECO: extraction of the base lane"
	@mkdir -p $(LANE_ECO_DIR)/reports
	LANE_ECO_DB=$(LANE_ECO_BASE)/6_final.odb LANE_ECO_SPEF_STEM=$(LANE_ECO_DIR)/base \
	  $(LANE_ECO_TIME) $(LANE_ECO_OPENROAD) flow/lane_eco/extract.tcl > $(LANE_ECO_DIR)/reports/base_spef.log 2>&1 \
	  || { tail -20 $(LANE_ECO_DIR)/reports/base_spef.log; exit 1; }

# Patch, repair and legalize the routed lane, and add the SRAM diodes
$(LANE_ECO_STAMPS)/eco_patched: $(LANE_ECO_BASE)/6_final.odb $(LANE_ECO_CORNERS:%=$(LANE_ECO_DIR)/base_%.spef) \
  $(LANE_ECO_DIR)/compare/cones.txt $(LANE_ECO_DIR)/compare/names.txt flow/lane_eco/eco.tcl flow/eco/procs.tcl \
  flow/lane/libs.tcl $(LANE_SDC) FORCE
	+@$(LANE_ECO_STAMP)

$(LANE_ECO_DIR)/eco_patched.odb $(LANE_ECO_DIR)/reports/eco_nets.txt &: $(LANE_ECO_STAMPS)/eco_patched
	@echo "lane ECO: patch of the routed lane, log in $(LANE_ECO_DIR)/reports/eco.log"
	$(LANE_ECO_TIME) $(LANE_ECO_OPENROAD) flow/lane_eco/eco.tcl > $(LANE_ECO_DIR)/reports/eco.log 2>&1 \
	  || { tail -30 $(LANE_ECO_DIR)/reports/eco.log; exit 1; }
	@grep "^eco: .*\(cells added\|budget\|diodes at\|nets to route\)" $(LANE_ECO_DIR)/reports/eco.log

# Route the changed nets with every other net's wires held
ECO_ROUTE_ITERATIONS ?= 10
$(LANE_ECO_STAMPS)/eco_routed: $(LANE_ECO_DIR)/eco_patched.odb $(LANE_ECO_DIR)/reports/eco_nets.txt \
  flow/eco/route.tcl flow/eco/pass.tcl flow/eco/antenna.tcl flow/eco/procs.tcl FORCE
	+@$(call stage_stamp,LANE_ECO_THREADS ECO_ROUTE_ITERATIONS FLOW_HOME PDK_ROOT)

$(LANE_ECO_DIR)/eco_routed.odb $(LANE_ECO_DIR)/reports/eco_routed_nets.txt &: $(LANE_ECO_STAMPS)/eco_routed
	@echo "lane ECO: routing with held wires, log in $(LANE_ECO_DIR)/reports/eco_route.log"
	rm -rf $(LANE_ECO_DIR)/route
	ECO_THREADS=$(LANE_ECO_THREADS) ECO_LAYERS=Metal2-Metal5 ECO_ADJUSTMENTS="Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15" \
	  ECO_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_DIODE_PREFIX=eco_diode \
	  $(LANE_ECO_TIME) tclsh flow/eco/route.tcl $(LANE_ECO_DIR)/eco_patched.odb $(LANE_ECO_DIR)/reports/eco_nets.txt \
	  $(LANE_ECO_DIR)/eco_routed.odb $(LANE_ECO_DIR)/reports/eco_routed_nets.txt $(LANE_ECO_DIR)/route \
	  > $(LANE_ECO_DIR)/reports/eco_route.log 2>&1 || { tail -30 $(LANE_ECO_DIR)/reports/eco_route.log; exit 1; }
	@grep "^route: \(round\|antenna\|.*nets routed\)" $(LANE_ECO_DIR)/reports/eco_route.log

# Fill and check the routed lane
$(LANE_ECO_STAMPS)/6_final: $(LANE_ECO_DIR)/eco_routed.odb flow/lane_eco/finish.tcl flow/lane/libs.tcl FORCE
	+@$(LANE_ECO_STAMP)

$(LANE_ECO_DIR)/6_final.odb $(LANE_ECO_DIR)/6_final.def $(LANE_ECO_DIR)/6_final.v &: $(LANE_ECO_STAMPS)/6_final
	@echo "lane ECO: fill and checks, log in $(LANE_ECO_DIR)/reports/eco_finish.log"
	$(LANE_ECO_TIME) $(LANE_ECO_OPENROAD) flow/lane_eco/finish.tcl > $(LANE_ECO_DIR)/reports/eco_finish.log 2>&1 \
	  || { tail -30 $(LANE_ECO_DIR)/reports/eco_finish.log; exit 1; }
	@grep "^eco: .*antenna nets" $(LANE_ECO_DIR)/reports/eco_finish.log

# Parasitics of the ECO'd lane
$(LANE_ECO_STAMPS)/6_spef: $(LANE_ECO_DIR)/6_final.odb flow/lane_eco/extract.tcl flow/lane/libs.tcl FORCE
	+@$(LANE_ECO_STAMP)

$(LANE_ECO_DIR)/6_final.spef $(LANE_ECO_CORNERS:%=$(LANE_ECO_DIR)/6_final_%.spef) &: $(LANE_ECO_STAMPS)/6_spef
	@echo "lane ECO: extraction of the ECO'd lane"
	LANE_ECO_DB=$(LANE_ECO_DIR)/6_final.odb LANE_ECO_SPEF_STEM=$(LANE_ECO_DIR)/6_final \
	  $(LANE_ECO_TIME) $(LANE_ECO_OPENROAD) flow/lane_eco/extract.tcl > $(LANE_ECO_DIR)/reports/6_spef.log 2>&1 \
	  || { tail -20 $(LANE_ECO_DIR)/reports/6_spef.log; exit 1; }

# Edit list against the signed-off lane
# A failed list is kept under another name, so that the next run judges again.
$(LANE_ECO_STAMPS)/edits: $(LANE_ECO_DIR)/6_final.odb $(LANE_ECO_BASE)/6_final.odb $(LANE_ECO_DIR)/reports/eco_routed_nets.txt \
  flow/lane_eco/edits.tcl flow/eco/procs.tcl FORCE
	+@$(LANE_ECO_STAMP)

$(LANE_ECO_DIR)/reports/eco_edits.txt: $(LANE_ECO_STAMPS)/edits
	@echo "lane ECO: edit list against the base lane"
	LANE_ECO_START=$(LANE_ECO_BASE)/6_final.odb LANE_ECO_DB=$(LANE_ECO_DIR)/6_final.odb LANE_ECO_REPORT=$@ \
	  LANE_ECO_ROUTED=$(LANE_ECO_DIR)/reports/eco_routed_nets.txt \
	  $(LANE_ECO_OPENROAD) flow/lane_eco/edits.tcl > $(LANE_ECO_DIR)/reports/edits.log 2>&1 \
	  || { tail -5 $(LANE_ECO_DIR)/reports/edits.log; mv -f $@ $(@:.txt=_failed.txt); exit 1; }

# KLayout technology and GDS, as the lane streams them
$(LANE_ECO_STAMPS)/klayout: $(LANE_PLATFORM)/sg13g2.lyt FORCE
	+@$(call stage_stamp,FLOW_HOME PDK_ROOT CURDIR)

$(LANE_ECO_DIR)/klayout.lyt: $(LANE_ECO_STAMPS)/klayout
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LANE_PLATFORM)/sg13g2.lyt --output $@ \
	  --lef-files $(LANE_PLATFORM)/lef/sg13g2_tech.lef $(LANE_PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(foreach sram,$(LANE_SRAMS),$(LANE_SRAM_DIR)/lef/$(sram).lef) \
	  --reference-dir $(abspath $(LANE_ECO_DIR)) --map-files $(LANE_PLATFORM)/sg13g2.map

$(LANE_ECO_STAMPS)/6_gds: $(LANE_ECO_DIR)/6_final.def $(LANE_ECO_DIR)/klayout.lyt FORCE
	+@$(LANE_ECO_STAMP)

$(LANE_ECO_DIR)/6_final.gds: $(LANE_ECO_STAMPS)/6_gds
	@echo "lane ECO: GDS"
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	$(LANE_ECO_TIME) klayout -zz -rd design_name=menard_lane -rd in_def=$(LANE_ECO_DIR)/6_final.def \
	  -rd in_files="$(LANE_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach sram,$(LANE_SRAMS),$(LANE_SRAM_DIR)/gds/$(sram).gds)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(LANE_ECO_DIR)/klayout.lyt -rd layer_map=$(LANE_PLATFORM)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LANE_ECO_DIR)/reports/6_gds.log 2>&1 \
	  || { tail -30 $(LANE_ECO_DIR)/reports/6_gds.log; exit 1; }

# Abstract and timing views, one corner a session
# They wait for the timing table, which fails where the ECO'd lane misses,
# so that no top is assembled on such a lane.
$(LANE_ECO_STAMPS)/abstract_lef: $(LANE_ECO_DIR)/6_final.odb $(LANE_ECO_DIR)/reports/eco_timing.txt flow/lane/abstract.tcl flow/lane/libs.tcl FORCE
	+@$(LANE_ECO_STAMP)

$(LANE_ECO_VIEWS)/menard_lane.lef: $(LANE_ECO_STAMPS)/abstract_lef
	@echo "lane ECO: abstract"
	@mkdir -p $(LANE_ECO_VIEWS)
	LANE_VIEW=lef LANE_ABSTRACT_DB=$(LANE_ECO_DIR)/6_final.odb $(LANE_ECO_TIME) $(LANE_ECO_OPENROAD) flow/lane/abstract.tcl \
	  > $(LANE_ECO_DIR)/reports/abstract_lef.log 2>&1 || { tail -30 $(LANE_ECO_DIR)/reports/abstract_lef.log; exit 1; }

$(LANE_VIEW_CORNERS:%=$(LANE_ECO_STAMPS)/abstract_%): $(LANE_ECO_STAMPS)/abstract_%: $(LANE_ECO_DIR)/6_final.odb \
  $(LANE_ECO_DIR)/reports/eco_timing.txt flow/lane/abstract.tcl \
  flow/lane/libs.tcl $(LANE_SDC) FORCE
	+@$(LANE_ECO_STAMP)

$(LANE_VIEW_CORNERS:%=$(LANE_ECO_VIEWS)/menard_lane_%.lib): $(LANE_ECO_VIEWS)/menard_lane_%.lib: $(LANE_ECO_STAMPS)/abstract_%
	@echo "lane ECO: timing view at the $* corner"
	@mkdir -p $(LANE_ECO_VIEWS)
	LANE_VIEW=$* LANE_CORNERS=$* LANE_ABSTRACT_DB=$(LANE_ECO_DIR)/6_final.odb $(LANE_ECO_TIME) $(LANE_ECO_OPENROAD) flow/lane/abstract.tcl \
	  > $(LANE_ECO_DIR)/reports/abstract_$*.log 2>&1 || { tail -30 $(LANE_ECO_DIR)/reports/abstract_$*.log; exit 1; }

# Timing before and after, one mode and corner a session
lane_eco_mode = $(word 1,$(subst _, ,$(1)))
lane_eco_corner = $(word 2,$(subst _, ,$(1)))

$(LANE_ECO_BEFORE:%=$(LANE_ECO_STAMPS)/timing_%): $(LANE_ECO_STAMPS)/timing_before_%: $(LANE_ECO_BASE)/6_final.odb $(LANE_ECO_CORNERS:%=$(LANE_ECO_DIR)/base_%.spef) \
  flow/lane_eco/timing.tcl flow/lane/libs.tcl $(LANE_ECO_SDC) FORCE
	+@$(LANE_ECO_STAMP)

$(LANE_ECO_AFTER:%=$(LANE_ECO_STAMPS)/timing_%): $(LANE_ECO_STAMPS)/timing_after_%: $(LANE_ECO_DIR)/6_final.odb $(LANE_ECO_CORNERS:%=$(LANE_ECO_DIR)/6_final_%.spef) \
  flow/lane_eco/timing.tcl flow/lane/libs.tcl $(LANE_ECO_SDC) FORCE
	+@$(LANE_ECO_STAMP)

$(LANE_ECO_BEFORE:%=$(LANE_ECO_DIR)/reports/timing/%.txt): $(LANE_ECO_DIR)/reports/timing/before_%.txt: $(LANE_ECO_STAMPS)/timing_before_%
	@mkdir -p $(@D)
	LANE_ECO_DB=$(LANE_ECO_BASE)/6_final.odb LANE_ECO_SPEF=$(LANE_ECO_DIR)/base_$(call lane_eco_corner,$*).spef LANE_ECO_REPORT=$@ \
	  LANE_ECO_MODE=$(call lane_eco_mode,$*) LANE_CORNERS=$(call lane_eco_corner,$*) \
	  $(LANE_ECO_OPENROAD) flow/lane_eco/timing.tcl > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }

$(LANE_ECO_AFTER:%=$(LANE_ECO_DIR)/reports/timing/%.txt): $(LANE_ECO_DIR)/reports/timing/after_%.txt: $(LANE_ECO_STAMPS)/timing_after_%
	@mkdir -p $(@D)
	LANE_ECO_DB=$(LANE_ECO_DIR)/6_final.odb LANE_ECO_SPEF=$(LANE_ECO_DIR)/6_final_$(call lane_eco_corner,$*).spef LANE_ECO_REPORT=$@ \
	  LANE_ECO_MODE=$(call lane_eco_mode,$*) LANE_CORNERS=$(call lane_eco_corner,$*) \
	  $(LANE_ECO_OPENROAD) flow/lane_eco/timing.tcl > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }

# Table of both, which fails when the ECO'd lane misses
$(LANE_ECO_DIR)/reports/eco_timing.txt: $(LANE_ECO_CASES:%=$(LANE_ECO_DIR)/reports/timing/%.txt) flow/lane_eco/summary.tcl
	tclsh flow/lane_eco/summary.tcl $(LANE_ECO_DIR)/reports/timing $@ || { mv -f $@ $(@:.txt=_failed.txt); exit 1; }

# The table on a copy of the figures with one capacitance miss after the ECO
# at the fast corner in functional mode must fail
lane-eco-summary-fault: $(LANE_ECO_CASES:%=$(LANE_ECO_DIR)/reports/timing/%.txt)
	rm -rf $(LANE_ECO_DIR)/summary_fault && mkdir -p $(LANE_ECO_DIR)/summary_fault
	cp $^ $(LANE_ECO_DIR)/summary_fault/
	sed -i 's/^max_capacitance_violations 0$$/max_capacitance_violations 1/' $(LANE_ECO_DIR)/summary_fault/after_func_fast.txt
	grep -q '^max_capacitance_violations 1$$' $(LANE_ECO_DIR)/summary_fault/after_func_fast.txt
	@if tclsh flow/lane_eco/summary.tcl $(LANE_ECO_DIR)/summary_fault $(LANE_ECO_DIR)/summary_fault/table.txt \
	  > $(LANE_ECO_DIR)/summary_fault/summary.log 2>&1; then \
	  echo "lane-eco-summary-fault: the table passed a capacitance miss"; exit 1; fi
	@grep "misses in func fast max_capacitance_violations 1" $(LANE_ECO_DIR)/summary_fault/summary.log \
	  || { echo "lane-eco-summary-fault: the table failed for another reason"; cat $(LANE_ECO_DIR)/summary_fault/summary.log; exit 1; }
	@echo "lane-eco-summary-fault: the table failed on the capacitance miss, as it must"

# Picture of the changed cells and wires
# The GUI draws it without a display through Qt's offscreen platform.
lane-eco-picture: $(LANE_ECO_DIR)/lane_eco.png

$(LANE_ECO_STAMPS)/picture: $(LANE_ECO_DIR)/6_final.odb $(LANE_ECO_DIR)/reports/eco_edits.txt flow/lane_eco/picture.tcl FORCE
	+@$(LANE_ECO_STAMP)

$(LANE_ECO_DIR)/lane_eco.png: $(LANE_ECO_STAMPS)/picture
	LANE_ECO_DB=$(LANE_ECO_DIR)/6_final.odb LANE_ECO_EDITS=$(LANE_ECO_DIR)/reports/eco_edits.txt LANE_ECO_PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -no_init -threads 1 flow/lane_eco/picture.tcl \
	  > $(LANE_ECO_DIR)/reports/picture.log 2>&1 || { tail -10 $(LANE_ECO_DIR)/reports/picture.log; exit 1; }

lane-eco-clean:
	rm -rf $(LANE_ECO_DIR)
