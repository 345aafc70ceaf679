# Lane ECO finishing

source flow/lane/libs.tcl
set reports $lane_build/reports
read_db $lane_build/eco_routed.odb
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Fill the rows
# Only plain fill cells go in, since the kit's decap cells break Metal1
# spacing (M1.b).
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check macros, supply, antennas and routing
# The routing stage ends only with no router violation in its last pass.
check_macros eco
check_supply eco
set antenna_nets [check_antennas -report_file $reports/eco_antenna.rpt]
set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
    incr diodes
  }
}
puts "eco: $antenna_nets antenna nets, $diodes diodes in the lane"
if {$antenna_nets} {
  error "eco: the routed lane breaks antenna rules on $antenna_nets nets"
}

# Write the database, DEF and netlist
# Extraction runs in a session of its own, since it drops the router's
# patches.
write_db $lane_build/6_final.odb
write_def $lane_build/6_final.def
write_verilog -remove_cells $fill_cells $lane_build/6_final.v
puts "eco: wrote $lane_build/6_final.odb"
