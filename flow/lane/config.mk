# Lane synthesis settings

export DESIGN_NAME = menard_lane
export PLATFORM = ihp-sg13g2

LANE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Sources
LANE_DESIGN ?= $(LANE_ROOT)/designs/menard_lane.json
LANE_FILES = $(shell cd $(LANE_ROOT) && python3 -c 'import json, os, sys; print(" ".join(os.path.abspath(f) for f in json.load(open(sys.argv[1]))["files"]))' $(LANE_DESIGN))
export VERILOG_FILES = $(LANE_FILES)
export SDC_FILE = $(LANE_ROOT)/constraints/menard_lane.sdc
export SYNTH_HDL_FRONTEND = slang

# Memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LANE_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(LANE_SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(LANE_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(LANE_SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
# The kit has no SRAM view at fast_1p32V_m40C, so the fast corner takes m55C.
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(LANE_SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast

# Map against the slow corner, where setup closes
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HIERARCHICAL = 1
# ABC's area script maps for delay, and gives faster logic on IHP than its speed script.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8500
# The floorplan stage strips the buffers that ABC adds, and cell counts leave them out.
export REMOVE_ABC_BUFFERS = 1

export NUM_CORES = 4
