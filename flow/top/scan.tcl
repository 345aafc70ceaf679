# Top scan flops

source flow/top/libs.tcl
read_db $build/2_1_floorplan.odb
read_sdc $::env(TOP_SDC)

# Swap every flop for its scan twin
# This runs ahead of the power grid, since scan_replace crashes on a database
# that has one.
set block [ord::get_db_block]
scan_replace

# Tie every scan enable to scan_en; chains are stitched after global placement
set scan_enable [[$block findBTerm scan_en] getNet]
set flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  [$inst findITerm SCE] connect $scan_enable
  incr flops
}
puts "scan: $flops scan flops on scan_en"

# Count the flops of each clock
foreach clock {core_clk hclk} {
  set count [llength [lsearch -all -glob [lmap cell [all_registers -clock $clock -cells] {get_property [get_property $cell liberty_cell] name}] sg13g2_sdf*]]
  puts "scan: $count scan flops on $clock"
}

write_db $build/2_2_scan.odb
puts "scan: wrote $build/2_2_scan.odb"
