# Top placement

source flow/top/libs.tcl
read_db $build/2_floorplan.odb
read_sdc $::env(TOP_SDC)

set_wire_parasitics

# Hold the bus side at the west end and the drain between the banks
# Left to itself the placer drew the bus slave, bridge and register file
# 1.8 mm in from their pins, toward the merger, and the register file's buffer
# level then drew the drain 2.7 mm west of out_ready. Each group is held in a
# region of the strip; other cells may still use it. The merger gets no region:
# the placer takes a region's bounding box and counts no fixed macro in it, so
# a region around the banks piled 8,600 cells onto them.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set strip_top [expr {[$core yMin] + [ord::microns_to_dbu 302.4]}]

proc hold {name x_min x_max patterns} {
  global block core strip_top
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_min [$core yMin] $x_max $strip_top
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        break
      }
    }
  }
  puts [format "place: %s region from %.1f to %.1f um holds %d cells" $name \
    [ord::dbu_to_microns $x_min] [ord::dbu_to_microns $x_max] [llength [$group getInsts]]]
}

hold bus [$core xMin] [expr {[$core xMin] + [ord::microns_to_dbu 450]}] \
  {u_ahb_slave/* u_bridge_host/* u_bridge_core/* u_regfile/* u_host_reset_sync/* u_irq_sync/*}

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} { lappend banks [$inst getBBox] }
}
set halo [ord::microns_to_dbu 5.0]
set gap_west [expr {min([[lindex $banks 0] xMax], [[lindex $banks 1] xMax]) + $halo}]
set gap_east [expr {max([[lindex $banks 0] xMin], [[lindex $banks 1] xMin]) - $halo}]
hold drain $gap_west $gap_east {u_drain/*}

# Leave the arbiter and the sequencer to the placer
# A box over the banks' pin edge for global placement gathered the merger's
# header and word logic and the sequencer there (placement -0.13 ns against
# -0.23 ns without it), but crowded the horizontal layers above the banks:
# in run T24 the global route read -2.99 ns before repair and overflowed
# once after it, and the detailed route stalled at 1,805 violations after
# seven rounds. Without the box the same stages read +0.052 ns at global
# route with no overflow.

# Place with timing and routability
# At a density of 0.70 the merger's FIFOs and CRC packed to 70% on both sides
# of the banks, and the detailed router was left with over 1,300 shorts and
# spacing faults there after seven rounds. The strip is a third full on
# average, so 0.55 costs little wire. A second, incremental placement after
# the chains would be skipped by the placer once every cell is placed, so
# there is none.
# Each cell gets a site of padding on each side here: in run T20 the router's
# last rounds were spent on Metal2 shorts between the merger's cells, just
# above the banks. The legalizer keeps no padding, since repair removes cells
# that a padding list would still name.
global_placement -density 0.55 -pad_left 1 -pad_right 1 -skip_io -timing_driven -routability_driven
puts "place: global placement done"

# Keep the row above the lanes for the pixel port buffers
# Placement blockages cover it but for a window 15 um wider than each lane's
# pixel pins, which stays legal ground for that lane's buffers: the legalizer
# counts a cell on a blocked site as out of its row (DPL-0004). They come
# after global placement, since the global placer adds every blockage to each
# region's fixed area, wherever it lies: made with the floorplan, one blockage
# over the band drove the drain region's free area below zero and the placer
# diverged (GPL-0305).
set lane_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "menard_lane"} { set lane_top [[$inst getBBox] yMax] }
}
set windows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "menard_lane"} continue
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[string match pix_* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
    }
  }
  set margin [ord::microns_to_dbu 15.0]
  lappend windows [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::max {*}$xs] + $margin}]]
}
set x [$core xMin]
foreach window [lsort -integer -index 0 $windows] {
  lassign $window window_min window_max
  odb::dbBlockage_create $block $x $lane_top $window_min [$core yMax]
  set x $window_max
}
odb::dbBlockage_create $block $x $lane_top [$core xMax] [$core yMax]
puts "place: row above the lanes blocked but for [llength $windows] windows at the pixel pins"
set band_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [lindex [$inst getLocation] 1] >= $lane_top} { incr band_cells }
}
puts "place: $band_cells cells placed above the lanes before legalization"

# Stitch the scan chains by location
source flow/top/chains.tcl

# Give each constant input its own tie cell beside it
# Synthesis leaves one tie cell a module, whose net then crosses the strip, and
# repair_design buffers no tie net: the banks' tied-off pins (0.38 ns slew
# limit) and the reset pins of flops without a reset broke the slew limits.
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# Buffer ports
estimate_parasitics -placement
buffer_ports

# Put the pixel port buffers in the row above the lanes
# Each stands under its pin, or at the next free site east of it, and is
# fixed there: a placement blockage keeps every other cell out of the band,
# and would push a movable buffer out of it.
set band_rows {}
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] >= $lane_top} { lappend band_rows $row }
}
if {[llength $band_rows] != 1} {
  error "place: [llength $band_rows] rows above the lanes, not 1"
}
set site_width [[[lindex $band_rows 0] getSite] getWidth]
set targets {}
foreach inst [pixel_port_buffers] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} continue
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    lappend targets [list [expr {([$box xMin] + [$box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}] $inst]
  }
}
set next_free {}
foreach row $band_rows { dict set next_free $row [lindex [$row getOrigin] 0] }
foreach target [lsort -integer -index 0 $targets] {
  lassign $target x inst
  set best {}
  foreach row $band_rows {
    set origin [lindex [$row getOrigin] 0]
    set site_x [expr {$origin + $site_width * round(double($x - $origin) / $site_width)}]
    set site_x [expr {max($site_x, [dict get $next_free $row])}]
    if {$best eq {} || abs($site_x - $x) < abs([lindex $best 1] - $x)} { set best [list $row $site_x] }
  }
  lassign $best row site_x
  $inst setOrient [$row getOrient]
  $inst setLocation $site_x [lindex [$row getOrigin] 1]
  $inst setPlacementStatus FIRM
  dict set next_free $row [expr {$site_x + [[$inst getMaster] getWidth]}]
}
keep_pixel_ports
puts "place: [llength $targets] pixel port buffers fixed in the row above the lanes"

# Repair slew, capacitance, fanout and long wires
repair_design
puts "place: design repaired"

# Legalize
# Port and repair buffers join no region, and the legalizer keeps non-members
# out of one, so a buffer that landed in a region, or beside it at the pins on
# the die edge it faces, joins it first.
proc adopt_new_cells {} {
  global block die core
  set adopted 0
  foreach group [$block getGroups] {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set x_min [expr {[$box xMin] == [$core xMin] ? [$die xMin] : [$box xMin]}]
    set y_min [expr {[$box yMin] == [$core yMin] ? [$die yMin] : [$box yMin]}]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      if {$x >= $x_min && $x < [$box xMax] && $y >= $y_min && $y < [$box yMax]} {
        $group addInst $inst
        incr adopted
      }
    }
  }
  puts "place: $adopted new cells joined a region"
}
adopt_new_cells
detailed_placement
puts "place: legalized"

# Repair setup, then the slew that its buffering left on long nets
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
repair_design
adopt_new_cells
detailed_placement
optimize_mirroring
check_placement -verbose
puts "place: setup repaired"

# Reports
estimate_parasitics -placement
set report $build/reports/3_place_timing.txt
report_tns > $report
report_wns >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 30 -format end >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts "place: [exec grep -m2 -E {^(tns|wns)} $report]"

write_db $build/3_place.odb
puts "place: wrote $build/3_place.odb"
