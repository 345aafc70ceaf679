# Sign-off scripts beside the signoff command

SO_DIR := $(BUILD)/so
SO_SIGNOFF ?= $(BUILD)/signoff

# Assembly under test
# SO_ASSEMBLY=eco points the scripts at the ECO'd lane and the top built on
# it, and their work folders take the suffix _eco so that the reports of
# both assemblies stay side by side. The ECO'd lane keeps the base lane's
# floorplan and has no placed database of its own, so those paths stay with
# the base lane.
SO_ASSEMBLY ?= base
ifeq ($(SO_ASSEMBLY),base)
SO_LANE_CONFIG ?= menard_lane
SO_TOP_CONFIG ?= menard_top
SO_DESIGN ?= design.json
SO_SUFFIX ?=
else ifeq ($(SO_ASSEMBLY),eco)
SO_LANE_CONFIG ?= menard_lane_eco
SO_TOP_CONFIG ?= menard_top_eco
SO_DESIGN ?= design_eco.json
SO_SUFFIX ?= _eco
else
$(error SO_ASSEMBLY is base or eco, not $(SO_ASSEMBLY))
endif

# Build folders of both levels, named as their sign-off configurations
SO_LANE_DIR ?= $(BUILD)/$(SO_LANE_CONFIG)
SO_TOP_DIR ?= $(BUILD)/$(SO_TOP_CONFIG)
SO_LANE_DB ?= $(SO_LANE_DIR)/6_final.odb
SO_TOP_DB ?= $(SO_TOP_DIR)/6_final.odb
SO_LANE_GDS ?= $(SO_LANE_DIR)/6_final.gds
SO_TOP_GDS ?= $(SO_TOP_DIR)/6_final.gds
SO_LANE_VIEWS ?= $(firstword $(patsubst %/menard_lane.lef,%,$(wildcard $(SO_LANE_DIR)/views/menard_lane.lef $(SO_LANE_DIR)/menard_lane.lef)) $(SO_LANE_DIR)/views)
SO_LANE_FLOORPLAN ?= $(BUILD)/menard_lane/2_floorplan.odb
SO_LANE_PLACED ?= $(BUILD)/menard_lane/3_place.odb
SO_TOP_PLACED ?= $(BUILD)/menard_top/3_place.odb
SO_PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)

# Give the scripts another assembly's sign-off folders and lane views only
# where they differ from the scripts' defaults, so that the base commands
# stay as they were
SO_CONFIGS = $(if $(filter-out menard_lane menard_top,$(SO_LANE_CONFIG) $(SO_TOP_CONFIG)), --lane-config $(SO_LANE_CONFIG) --top-config $(SO_TOP_CONFIG))
SO_FLAT_VIEWS = $(if $(filter-out build/menard_lane/views,$(SO_LANE_VIEWS)), --lane-views '$(SO_LANE_VIEWS)/menard_lane_{corner}.lib')

# Flat timing reads sign-off's netlists and parasitics; with SO_FLAT_SOURCE=odb
# it writes its own from SO_TOP_DB and SO_LANE_DB and extracts them
SO_FLAT_SOURCE ?= signoff
SO_FLAT_WORK ?= $(SO_DIR)/flat$(SO_SUFFIX)

.PHONY: so-scripts so-scan so-fourstate so-flat so-flat-trial so-clock-slew so-tm2 so-antenna so-loops so-figures so-faults

# Every script, each to its verdict, then one verdict for all
SO_CHECKS := so-scan so-fourstate so-flat so-clock-slew so-tm2 so-loops so-antenna so-figures
so-scripts:
	@failed=""; \
	for check in $(SO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "so-scripts: FAIL$$failed"; exit 1; fi; \
	echo "so-scripts: PASS"

# Scan shift through every chain
so-scan:
	python3 scripts/so_scan.py lane --lane-db $(SO_LANE_DB) --work $(SO_DIR)/scan_lane$(SO_SUFFIX)
	python3 scripts/so_scan.py top --lane-db $(SO_LANE_DB) --top-db $(SO_TOP_DB) --work $(SO_DIR)/scan_top$(SO_SUFFIX)

# Four-state reset simulation of the RTL
so-fourstate:
	python3 scripts/so_fourstate.py --design $(SO_DESIGN) --work $(SO_DIR)/fourstate$(SO_SUFFIX)

# Flat timing of both levels
so-flat:
ifeq ($(SO_FLAT_SOURCE),signoff)
	python3 scripts/so_flat.py --source signoff --signoff-dir $(SO_SIGNOFF)$(SO_CONFIGS)$(SO_FLAT_VIEWS) --work $(SO_FLAT_WORK) --jobs 2
else
	python3 scripts/so_flat.py --source odb --top-db $(SO_TOP_DB) --lane-db $(SO_LANE_DB)$(SO_FLAT_VIEWS) --work $(SO_FLAT_WORK) --jobs 2
endif

# Trial on the placed databases, with estimated parasitics and ideal clocks
so-flat-trial:
	python3 scripts/so_flat.py --source odb --trial --top-db $(SO_TOP_PLACED) \
	  --lane-db $(SO_LANE_PLACED) $(addprefix --lane-lib ,$(wildcard $(SO_LANE_VIEWS)/menard_lane_slow.lib)) \
	  --work $(SO_DIR)/flat_trial --jobs 2

# Coder loop slack of the lane at the slow corner
SO_LANE_SLOW_SPEF ?= $(SO_SIGNOFF)/$(SO_LANE_CONFIG)/parasitics/slow_1p08V_125C.spef
so-loops:
	SO_LOOPS_DB=$(SO_LANE_DB) SO_LOOPS_SPEF=$(SO_LANE_SLOW_SPEF) openroad -threads 2 -exit -no_init scripts/so_loops.tcl

# Clock tree slew of each level
so-clock-slew:
	python3 scripts/so_clock_slew.py lane --db $(SO_LANE_DB) --work $(SO_DIR)/clock_slew_lane$(SO_SUFFIX)
	python3 scripts/so_clock_slew.py top --db $(SO_TOP_DB) --macro-lib '$(SO_LANE_VIEWS)/menard_lane_{corner}.lib' \
	  --work $(SO_DIR)/clock_slew_top$(SO_SUFFIX)

# TopMetal2 wide-line spacing on the top layout
so-tm2:
	@mkdir -p $(SO_DIR)/tm2$(SO_SUFFIX)
	$(SO_PYTHON_KLAYOUT) scripts/so_tm2.py --gds $(SO_TOP_GDS) --report $(SO_DIR)/tm2$(SO_SUFFIX)/violations.txt

# Antenna ratios of both layouts, with a diode counted only where it is
# joined at the layer being etched
SO_ANTENNA_TIMEOUT ?= 3600
so-antenna:
	$(SO_PYTHON_KLAYOUT) scripts/so_antenna.py --lane-gds $(SO_LANE_GDS) --top-gds $(SO_TOP_GDS) \
	  --work $(SO_DIR)/antenna$(SO_SUFFIX) --jobs 2 --timeout $(SO_ANTENNA_TIMEOUT)

# Figures that sign-off does not measure
so-figures:
	python3 scripts/so_figures.py --lane-floorplan $(SO_LANE_FLOORPLAN) --lane-db $(SO_LANE_DB) --top-db $(SO_TOP_DB) \
	  --flat $(SO_FLAT_WORK)/func_slow/clock.txt --signoff-dir $(SO_SIGNOFF)$(SO_CONFIGS)

# Every script on a bad input, where it must fail
so-faults:
	SO_FAULTS_DIR=$(SO_DIR)/faults SO_FAULT_LANE_DB=$(SO_LANE_PLACED) \
	  SO_FAULT_TOP_DB=$(SO_TOP_PLACED) SO_FAULT_LANE_FLOORPLAN=$(SO_LANE_FLOORPLAN) \
	  PYTHON_EXE=$(SO_PYTHON_KLAYOUT) sh scripts/so_faults.sh
