# Lane placement

source [file dirname [info script]]/libs.tcl

read_db $lane_build/2_floorplan.odb
read_constraints constraints/menard_lane.sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Routing resources
# Metal2 is the crowded layer under the cells, so the estimate keeps most of it
# back, and the upper layers nearly free.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Global placement
# Timing-driven placement keeps the buffers it adds to long and wide nets.
# Without it the placed lane missed setup by about 1 ns.
global_placement -density 0.60 -routability_driven -timing_driven -pad_left 1 -pad_right 1

# Order each chain by location
# Flops are split into four strips from west to east, one a chain, and each
# strip is walked in bands from south to north, turning at every band. A
# synchronizer keeps its two stages next to each other, so that no chain ends
# on a first stage and its Q feeds only the second.
set scan_units {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[string match *sync*/stage2* $name]} continue
  set members [list $inst]
  if {[string match *sync*/stage1* $name]} {
    set second [$block findInst [string map {stage1 stage2} $name]]
    if {$second eq "NULL"} {
      error "place: no second stage beside $name"
    }
    lappend members $second
  }
  lassign [$inst getLocation] x y
  lappend scan_units [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $members]
}
set scan_units [lsort -real -index 0 $scan_units]
set chain_count 4
set band_height 18.9
set unit_count [llength $scan_units]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$unit_count * $chain / $chain_count}]
  set last [expr {$unit_count * ($chain + 1) / $chain_count - 1}]
  set bands [dict create]
  foreach unit [lrange $scan_units $first $last] {
    dict lappend bands [expr {int([lindex $unit 1] / $band_height)}] $unit
  }
  set order {}
  set eastward 1
  foreach band [lsort -integer [dict keys $bands]] {
    set units [lsort -real -index 0 [dict get $bands $band]]
    if {!$eastward} {
      set units [lreverse $units]
    }
    foreach unit $units {
      lappend order {*}[lindex $unit 2]
    }
    set eastward [expr {!$eastward}]
  }
  set chain_order($chain) $order
}

# Stitch the chains
proc output_net {block inst} {
  set term [$inst findITerm Q]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $term connect $net
  }
  return $net
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set previous [$in_term getNet]
  foreach inst $chain_order($chain) {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $block $inst]
  }

  # Release the tie that held scan_out in the netlist
  set tie_net [$out_term getNet]
  $out_term connect $previous
  if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "place: chain $chain has [llength $chain_order($chain)] flops, ends on [[lindex $chain_order($chain) end] getName]"
}

# Buffer the ports and repair slew and load
estimate_parasitics -placement
report_worst_slack -max
buffer_ports -inputs -outputs
repair_design
report_design_area

# Legalize
detailed_placement
estimate_parasitics -placement

# Repair setup
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Check macros and supply
global_connect
check_macros place
check_supply place

# Report
check_constraints place
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $lane_build/reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $lane_build/reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $lane_build/3_place.odb
