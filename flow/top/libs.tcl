# Top libraries and corners

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set buffer_sram RM_IHPSG13_2P_512x32_c2_bm_bist
set build $::env(TOP_BUILD)

# Timing views
# The kit has no SRAM view at fast_1p32V_m40C, so the fast corner reads m55C.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_views/lib/${buffer_sram}_slow_1p08V_125C.lib
read_liberty -corner slow $::env(TOP_LANE_SLOW_LIB)
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_views/lib/${buffer_sram}_fast_1p32V_m55C.lib
read_liberty -corner fast $::env(TOP_LANE_FAST_LIB)
