# Parasitics of one level

foreach name {SO_DB SO_SPEF SO_PARASITICS} {
  if {![info exists ::env($name)]} {
    puts "so_spef: $name is not set"
    exit 1
  }
}
if {![file exists $::env(SO_DB)]} {
  puts "so_spef: $::env(SO_DB) is missing"
  exit 1
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Read the cells at the slow corner
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram_lib/${sram}_slow_1p08V_125C.lib
}
if {[info exists ::env(SO_LANE_LIB)] && $::env(SO_LANE_LIB) ne ""} {
  read_liberty $::env(SO_LANE_LIB)
}
read_db $::env(SO_DB)

switch $::env(SO_PARASITICS) {
  extract {
    # Extract from the routed wires
    define_process_corner -ext_model_index 0 $platform/IHP_rcx_patterns.rules
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $::env(SO_SPEF)
  }
  estimate {
    # Estimate from the placement, with the top metals that the platform leaves out
    source $platform/setRC.tcl
    set_layer_rc -layer TopMetal1 -resistance 1.28E-05 -capacitance 1.11E-04
    set_layer_rc -layer TopMetal2 -resistance 7.25E-06 -capacitance 9.0E-05
    estimate_parasitics -placement -spef_file $::env(SO_SPEF)
  }
  default {
    puts "so_spef: SO_PARASITICS must be extract or estimate"
    exit 1
  }
}
if {![file exists $::env(SO_SPEF)]} {
  puts "so_spef: no SPEF written"
  exit 1
}
puts "so_spef: wrote $::env(SO_SPEF) ($::env(SO_PARASITICS)d) from $::env(SO_DB)"
