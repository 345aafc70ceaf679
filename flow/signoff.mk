# Sign-off scripts beside the signoff command

SO_DIR := $(BUILD)/so
SO_SIGNOFF ?= $(BUILD)/signoff
SO_LANE_DB ?= $(BUILD)/menard_lane/6_final.odb
SO_TOP_DB ?= $(BUILD)/menard_top/6_final.odb
SO_LANE_FLOORPLAN ?= $(BUILD)/menard_lane/2_floorplan.odb
SO_TOP_GDS ?= $(BUILD)/menard_top/6_final.gds
SO_LANE_VIEWS ?= $(firstword $(patsubst %/menard_lane.lef,%,$(wildcard $(BUILD)/menard_lane/views/menard_lane.lef $(BUILD)/menard_lane/menard_lane.lef)) $(BUILD)/menard_lane/views)
SO_PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)

# Flat timing reads sign-off's netlists and parasitics; with SO_FLAT_SOURCE=odb
# it writes its own from SO_TOP_DB and SO_LANE_DB and extracts them
SO_FLAT_SOURCE ?= signoff

.PHONY: so-scripts so-scan so-fourstate so-flat so-flat-trial so-clock-slew so-tm2 so-loops so-figures so-faults

# Every script, each to its verdict, then one verdict for all
SO_CHECKS := so-scan so-fourstate so-flat so-clock-slew so-tm2 so-loops so-figures
so-scripts:
	@failed=""; \
	for check in $(SO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "so-scripts: FAIL$$failed"; exit 1; fi; \
	echo "so-scripts: PASS"

# Scan shift through every chain
so-scan:
	python3 scripts/so_scan.py lane --lane-db $(SO_LANE_DB) --work $(SO_DIR)/scan_lane
	python3 scripts/so_scan.py top --lane-db $(SO_LANE_DB) --top-db $(SO_TOP_DB) --work $(SO_DIR)/scan_top

# Four-state reset simulation of the RTL
so-fourstate:
	python3 scripts/so_fourstate.py --design design.json --work $(SO_DIR)/fourstate

# Flat timing of both levels
so-flat:
ifeq ($(SO_FLAT_SOURCE),signoff)
	python3 scripts/so_flat.py --source signoff --signoff-dir $(SO_SIGNOFF) --work $(SO_DIR)/flat --jobs 2
else
	python3 scripts/so_flat.py --source odb --top-db $(SO_TOP_DB) --lane-db $(SO_LANE_DB) --work $(SO_DIR)/flat --jobs 2
endif

# Trial on the placed databases, with estimated parasitics and ideal clocks
so-flat-trial:
	python3 scripts/so_flat.py --source odb --trial --top-db $(BUILD)/menard_top/3_place.odb \
	  --lane-db $(BUILD)/menard_lane/3_place.odb $(addprefix --lane-lib ,$(wildcard $(SO_LANE_VIEWS)/menard_lane_slow.lib)) \
	  --work $(SO_DIR)/flat_trial --jobs 2

# Coder loop slack of the lane at the slow corner
SO_LANE_SLOW_SPEF ?= $(SO_SIGNOFF)/menard_lane/parasitics/slow_1p08V_125C.spef
so-loops:
	SO_LOOPS_DB=$(SO_LANE_DB) SO_LOOPS_SPEF=$(SO_LANE_SLOW_SPEF) openroad -threads 2 -exit -no_init scripts/so_loops.tcl

# Clock tree slew of each level
so-clock-slew:
	python3 scripts/so_clock_slew.py lane --db $(SO_LANE_DB) --work $(SO_DIR)/clock_slew_lane
	python3 scripts/so_clock_slew.py top --db $(SO_TOP_DB) --macro-lib '$(SO_LANE_VIEWS)/menard_lane_{corner}.lib' \
	  --work $(SO_DIR)/clock_slew_top

# TopMetal2 wide-line spacing on the top layout
so-tm2:
	@mkdir -p $(SO_DIR)/tm2
	$(SO_PYTHON_KLAYOUT) scripts/so_tm2.py --gds $(SO_TOP_GDS) --report $(SO_DIR)/tm2/violations.txt

# Figures that sign-off does not measure
so-figures:
	python3 scripts/so_figures.py --lane-floorplan $(SO_LANE_FLOORPLAN) --lane-db $(SO_LANE_DB) --top-db $(SO_TOP_DB) \
	  --flat $(SO_DIR)/flat/func_slow/clock.txt --signoff-dir $(SO_SIGNOFF)

# Every script on a bad input, where it must fail
so-faults:
	SO_FAULTS_DIR=$(SO_DIR)/faults SO_FAULT_LANE_DB=$(BUILD)/menard_lane/3_place.odb \
	  SO_FAULT_TOP_DB=$(BUILD)/menard_top/3_place.odb SO_FAULT_LANE_FLOORPLAN=$(SO_LANE_FLOORPLAN) \
	  PYTHON_EXE=$(SO_PYTHON_KLAYOUT) sh scripts/so_faults.sh
