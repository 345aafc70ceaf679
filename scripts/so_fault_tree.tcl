# Scratch clock tree for the slew check's own test

foreach name {SO_DB SO_SDC SO_OUT} {
  if {![info exists ::env($name)]} {
    puts "so_fault_tree: $name is not set"
    exit 1
  }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Read the placed lane
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_lib/${sram}_slow_1p08V_125C.lib
}
read_db $::env(SO_DB)
read_sdc $::env(SO_SDC)
source $platform/setRC.tcl

# Build a tree with the kit's fanout limit of 8
clock_tree_synthesis -buf_list {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} -root_buf sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 -distance_between_buffers 100
detailed_placement

write_db $::env(SO_OUT)
puts "so_fault_tree: wrote $::env(SO_OUT)"
