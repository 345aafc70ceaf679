# Top finishing

source flow/top/libs.tcl
read_db $build/$::env(TOP_FINISH_INPUT).odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_wire_parasitics
set_top_dont_use
set block [ord::get_db_block]

# Fill the rows
# Only plain fill cells go in, since the kit's decap cells break Metal1
# spacing (M1.b).
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check antennas and the grid
# A top with violations left still goes on to GDS, where sign-off fails on them.
set antenna_nets [check_antennas -report_file $build/reports/6_antenna.rpt]
if {$antenna_nets} {
  puts "final: WARNING $antenna_nets nets break antenna rules"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Write the database, DEF and netlist
# All three go out before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/6_final.v
puts "final: wrote $build/6_final.odb, 6_final.def and 6_final.v"

# Extract parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef

# Reports
report_clock_arrivals 6_final
report_stage 6_final
