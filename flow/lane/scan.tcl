# Lane scan flops

source [file dirname [info script]]/libs.tcl

read_db $lane_build/2_1_floorplan.odb
read_constraints constraints/menard_lane.sdc

# Swap in scan flops
# This runs ahead of the power grid, since scan_replace crashes on IHP once the
# grid exists. The chains are stitched by location after global placement.
scan_replace

# Connect scan enable
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    [$inst findITerm SCE] connect $scan_enable
  }
}

# Count the flops
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    incr plain_flops
  }
}
puts "scan: $scan_flops scan flops, $plain_flops plain flops"
if {$plain_flops} {
  error "scan: $plain_flops flops have no scan twin"
}
report_design_area

write_db $lane_build/2_2_scan.odb
