# Top global routing

source flow/top/libs.tcl
read_db $build/4_cts.odb
keep_pixel_ports
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_wire_parasitics
set_top_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Protect the lanes' edges
# The lane abstract carries no antenna area, so the router and check_antennas
# see neither the gates behind a lane input nor the long top wires that reach
# them. Each lane input driven from the strip gets a diode beside its pin, and
# each gate that a lane output drives gets one beside it. Clock pins are left
# out, since their nets are a few microns long, and so are the pixel nets
# between the lanes' north pins and their port buffers just above them.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [expr {round(3.78 * $dbu)}]
set input_diodes 0
set load_diodes 0
proc add_diode {name net x y} {
  global block diode_master
  set diode [odb::dbInst_create $block $diode_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "menard_lane"} continue
  foreach term [$lane getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [$net isDoNotTouch]} continue
    if {[$term isInputSignal]} {
      set box [$term getBBox]
      add_diode lane_input_diode_$input_diodes $net [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {[[$lane getBBox] yMin] - $row_height}]
      incr input_diodes
    } elseif {[$term isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode lane_load_diode_$load_diodes $net $x $y
        incr load_diodes
      }
    }
  }
}
puts "route: $input_diodes diodes at lane inputs, $load_diodes at gates the lanes drive"
global_connect
detailed_placement
check_placement -verbose

# Global route with half of Metal2
# Metal2 is the pin layer, and with every layer at full capacity the global
# route filled it while Metal4 carried 3%. Holding back half of it moves
# vertical wiring up and leaves the scarce horizontal layers over the banks
# alone, where 0.5 on Metal3 and 0.15 above overflowed by thousands.
set_global_routing_layer_adjustment Metal2 0.5
proc route_globally {report} {
  utl::teeStringBegin
  global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $report -verbose
  set output [utl::teeStringEnd]
  if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $output -> overflow]} {
    error "route: no congestion report from global_route"
  }
  return $overflow
}
set overflow [route_globally $build/reports/5_1_congestion.rpt]
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair
if {$overflow} {
  write_db $build/5_1_grt_overflow.odb
  error "route: the first global route overflows by $overflow"
}

# Repair on global-route parasitics, then route again
# The incremental route after repair ended congested above the west bank
# (GRT-0116), where a full route of the same cells comes out clean.
# The estimate now uses the layer capacitances fitted to run T16's extraction
# (flow/top/libs.tcl). The margins cover the detailed router's detours: in
# run T16 the routed top's worst slew and load were 37% and 34% over the
# limits where the global route's estimate had shown none.
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental -allow_congestion
set overflow [route_globally $build/reports/5_1_congestion_repair.rpt]
estimate_parasitics -global_routing
report_stage 5_1_grt_first_repair

# Repair once more on the final global route, then route every net again
# The full route after the repair moves wires, and in run T20 it left setup
# -0.197 ns and hold -0.090 ns (scan data pins of the links). A second repair
# here met both (+0.03 and +0.05 ns in a trial). The full route also detours
# nets around the merger above the banks: in run T24 a buf_1 there drove
# 463 fF at a slew of 2.9 ns, and the round without a slew and load repair
# ended at -0.505 ns. With it, the round read -0.108 ns.
# The repair runs without the incremental router, which stopped its first
# setup move with an edge usage of 65531 (GRT-0228, an underflow at gcell
# 669, 2) on run S13's placement, also with pin swaps left out. A full
# route of the repaired cells follows, as after the first repair.
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
set second_overflow [route_globally $build/reports/5_1_congestion_second.rpt]
set overflow [expr {$overflow + $second_overflow}]
estimate_parasitics -global_routing

# Repair antennas
# The estimator loses the global routes here, so the judgement below keeps
# the parasitics read before it.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose

# Judge the global route
# Detailed routing takes most of the run, so a top that overflows here, or
# misses setup by more than 0.25 ns, stops before it. The finishing stage
# repairs the routed top again with margin. Hold misses left on the pixel
# ports, which no repair may touch, go on to sign-off.
report_clock_arrivals 5_1_grt
report_stage 5_1_grt
puts "route: global route overflow $overflow"
set setup_slack [sta::worst_slack_cmd max]
if {$setup_slack < -0.25e-9 || $overflow} {
  error "route: timing at global route is not close enough to route"
}
write_db $build/5_1_grt.odb
puts "route: wrote $build/5_1_grt.odb"
