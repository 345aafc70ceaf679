# Menard-CMP top synthesis

export DESIGN_NAME = menard_top
export DESIGN_NICKNAME = menard_top
export PLATFORM = ihp-sg13g2

TOP_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_DESIGN_JSON ?= $(TOP_ROOT)/design.json
TOP_LANE_DESIGN_JSON ?= $(TOP_ROOT)/designs/menard_lane.json
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BUFFER_SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist

# Sources
# The lane is a black box here, so its own sources stay out, and with them
# its SRAMs, which the top has no views of.
export VERILOG_FILES = $(shell cd $(TOP_ROOT) && python3 scripts/top_rtl_files.py $(TOP_DESIGN_JSON) $(TOP_LANE_DESIGN_JSON))
export SDC_FILE = $(TOP_ROOT)/constraints/menard_top.sdc
export SYNTH_HDL_FRONTEND = slang

# Lane partition and buffer SRAMs
export SYNTH_BLACKBOXES = menard_lane
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(BUFFER_SRAM).lef $(LANE_LEF)
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/$(BUFFER_SRAM)_slow_1p08V_125C.lib $(LANE_SLOW_LIB)
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(BUFFER_SRAM)_slow_1p08V_125C.lib $(LANE_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(BUFFER_SRAM)_fast_1p32V_m55C.lib $(LANE_FAST_LIB)
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(BUFFER_SRAM)_typ_1p20V_25C.lib $(LANE_TYP_LIB)
export CORNERS = slow fast

# Map for the slow corner, where the core clock is closed
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export NUM_CORES = 4
