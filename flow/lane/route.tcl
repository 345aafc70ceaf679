# Lane routing

source [file dirname [info script]]/libs.tcl

read_db $lane_build/4_cts.odb
set ::clock_tree_built 1
read_constraints constraints/menard_lane.sdc
source $platform_dir/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Protect the input pins
# The top's wires reach the lane's inputs from outside, and the lane's abstract
# carries no antenna area for them, so each input net gets its own diode beside
# its pin here. The diodes are numbered, since a port name with a bus index in
# an instance name is misread from SPEF.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set row_height [expr {round(3.78 * $dbu)}]
set diodes 0
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT"} continue
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] < [$core yMin]} {
    set y [$core yMin]
  } else {
    set y [expr {[$core yMax] - $row_height}]
  }
  set diode [odb::dbInst_create $block $diode_master input_diode_$diodes]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$term getNet]
  incr diodes
}
puts "route: $diodes input diodes"

# Protect the gates behind the input pins
# A diode counts only from the layer that joins it to the gate, so the
# diode at the pin does not cover a gate that the route reaches on a lower
# layer first. Each gate on an input net gets a diode beside it.
source [file dirname [info script]]/../eco/procs.tcl
proc is_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_antennanp"}]
}
proc add_diode {name term} {
  global block diode_master
  set diode [odb::dbInst_create $block $diode_master $name]
  $diode setLocation {*}[diode_spot $term]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$term getNet]
  return $diode
}
set gate_diodes 0
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT"} continue
  foreach gate [[$term getNet] getITerms] {
    if {![$gate isInputSignal] || [is_diode [$gate getInst]]} continue
    add_diode gate_diode_$gate_diodes $gate
    incr gate_diodes
  }
}
puts "route: $gate_diodes diodes beside the gates of input nets"

# Protect the SRAM inputs
# The SRAM's own wire takes up to 41% of the ratio, and its read-address
# gates went over the limit where the route joined the driver only above
# Metal4. Each driven SRAM input gets a diode beside its pin, outside the pin
# edge. Clock pins and tied pins are left out.
set sram_diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driven 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && ![string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set driven 1
      }
    }
    if {!$driven} continue
    add_diode sram_diode_$sram_diodes $term
    incr sram_diodes
  }
}
puts "route: $sram_diodes diodes at SRAM inputs"
global_connect
detailed_placement
check_placement -verbose

# Routing resources
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Global route
global_route -congestion_report_file $lane_build/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "route: at global route before repair"
report_worst_slack -max
report_worst_slack -min

# Repair on global-route parasitics
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
detailed_placement
global_route -end_incremental -congestion_report_file $lane_build/reports/5_1_congestion_repair.rpt
estimate_parasitics -global_routing

# Repair antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose

# Judge the global route
# Detailed routing takes most of the run, so a lane that misses setup here by
# more than 0.1 ns, or misses hold, stops before it.
check_constraints route
report_tns
report_wns
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts [format "route: global route setup %.3f ns, hold %.3f ns" [expr {$setup_slack * 1e9}] [expr {$hold_slack * 1e9}]]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $lane_build/reports/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $lane_build/reports/5_1_grt_hold.rpt
report_design_area
write_db $lane_build/5_1_grt.odb
if {$setup_slack < -0.1e-9 || $hold_slack < 0} {
  error "route: timing at global route is not close enough to route"
}

# Detailed route
file delete -force $lane_build/reports/5_2_route_drc.rpt
detailed_route -output_drc $lane_build/reports/5_2_route_drc.rpt -save_guide_updates -verbose 1

# Repair antennas left by the router
set antenna_nets [check_antennas -report_file $lane_build/reports/5_2_antenna.rpt]
if {$antenna_nets} {
  puts "route: $antenna_nets nets break antenna rules, repairing"
  repair_antennas sg13g2_antennanp -iterations 5
  detailed_placement
  detailed_route -output_drc $lane_build/reports/5_2_route_drc.rpt -save_guide_updates -verbose 1
  set antenna_nets [check_antennas -report_file $lane_build/reports/5_2_antenna.rpt]
}

# Check the route
set violations 0
if {[file exists $lane_build/reports/5_2_route_drc.rpt]} {
  set report [open $lane_build/reports/5_2_route_drc.rpt]
  set violations [llength [lsearch -all [split [read $report] \n] "violation type:*"]]
  close $report
}
puts "route: $violations router violations, $antenna_nets antenna nets"
write_db $lane_build/5_route.odb
if {$violations || $antenna_nets} {
  error "route: the routed lane is not clean"
}
