# Lane floorplan and scan check

set lane_build build/menard_lane
if {[info exists ::env(LANE_BUILD)]} {
  set lane_build $::env(LANE_BUILD)
}
set floorplan_db $lane_build/2_floorplan.odb
set placed_db $lane_build/3_place.odb
if {[info exists ::env(LANE_CHECK_DB)]} {
  set placed_db $::env(LANE_CHECK_DB)
}
set limits_file signoff/menard_lane.limits.toml

set passed 0
set failed 0
proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "check: $name ok ($detail)"
  } else {
    incr failed
    puts "check: $name FAILED ($detail)"
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Utilization: standard cells over the core less macros and halos
proc utilization {block} {
  set core [$block getCoreArea]
  set free [expr {double([$core dx]) * [$core dy]}]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set halo [$inst getHalo]
      set box [$inst getBBox]
      set x0 [expr {max([$box xMin] - [$halo xMin], [$core xMin])}]
      set y0 [expr {max([$box yMin] - [$halo yMin], [$core yMin])}]
      set x1 [expr {min([$box xMax] + [$halo xMax], [$core xMax])}]
      set y1 [expr {min([$box yMax] + [$halo yMax], [$core yMax])}]
      set free [expr {$free - double($x1 - $x0) * ($y1 - $y0)}]
    } elseif {[$master getType] eq "CORE"} {
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {100.0 * $cells / $free}]
}

proc run_checks {} {
  global floorplan_db placed_db limits_file

  # Read the floorplan
  puts "check: reading $floorplan_db"
  if {![file exists $floorplan_db]} {
    error "$floorplan_db is missing"
  }
  set floorplan [odb::dbDatabase_create]
  odb::read_db $floorplan $floorplan_db
  set floorplan_utilization [utilization [[$floorplan getChip] getBlock]]
  result "floorplan utilization" [expr {abs($floorplan_utilization - 52.0) <= 3.0}] \
    [format "%.1f%% of the core less macros and halos, target 52%%" $floorplan_utilization]

  # Read the placed lane
  puts "check: reading $placed_db"
  read_db $placed_db
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set placed_utilization [utilization $block]
  result "placed utilization" [expr {$placed_utilization <= 65.0}] \
    [format "%.1f%% after repair, at most 65%%" $placed_utilization]

  # Macros
  set store {}
  set tables {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      RM_IHPSG13_1P_512x64_c2_bm_bist { lappend store $inst }
      RM_IHPSG13_2P_256x32_c2_bm_bist { lappend tables $inst }
    }
  }
  result "macro count" [expr {[llength $store] == 1 && [llength $tables] == 2}] \
    "[llength $store] previous-frame SRAM, [llength $tables] context tables"
  if {[llength $store] != 1 || [llength $tables] != 2} {
    return
  }

  # Orientation and edges
  set box [$store getBBox]
  set centre_offset [microns [expr {abs(([$box xMin] + [$box xMax]) - ([$die xMin] + [$die xMax])) / 2}]]
  result "north SRAM" [expr {[$store getOrient] eq "R0" && [$box yMax] == [$core yMax] && $centre_offset <= 1.0}] \
    [format "%s, top at %.2f um against core top %.2f um, %.2f um off centre" [$store getOrient] \
      [microns [$box yMax]] [microns [$core yMax]] $centre_offset]
  set tables [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tables]
  lassign $tables west_table east_table
  foreach table $tables side {west east} {
    set box [$table getBBox]
    set edge_gap [expr {$side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    result "$side table" [expr {[$table getOrient] eq "MX" && [$box yMin] == [$core yMin] && [microns $edge_gap] <= 1.0}] \
      [format "%s %s, bottom at %.2f um, %.2f um from the core edge" [$table getName] [$table getOrient] \
        [microns [$box yMin]] [microns $edge_gap]]
  }

  # Keep-outs
  set zones {}
  foreach inst [concat $store $tables] {
    set halo [$inst getHalo]
    set box [$inst getBBox]
    set smallest [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
    result "halo of [$inst getName]" [expr {$smallest >= [expr {round(10.0 * [$block getDbUnitsPerMicron])}]}] \
      [format "%.1f um at least, 10 um wanted" [microns $smallest]]
    lappend zones [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [box_of [$inst getBBox]]
    foreach zone $zones {
      if {[overlaps $cell $zone]} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  result "keep-outs" [expr {![llength $intruders]}] \
    "[llength $intruders] cells in a macro or its halo[expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}]"
  set row_intrusions 0
  foreach row [$block getRows] {
    foreach zone $zones {
      if {[overlaps [box_of [$row getBBox]] $zone]} {
        incr row_intrusions
      }
    }
  }
  result "rows clear of halos" [expr {$row_intrusions == 0}] "$row_intrusions rows reach into a halo"

  # Pin sides
  set store_box [$store getBBox]
  set gap_left [[$west_table getBBox] xMax]
  set gap_right [[$east_table getBBox] xMin]
  set misplaced {}
  set signal_pins 0
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set pin_box [$term getBBox]
    if {[string match pix_* $name]} {
      set ok [expr {[$pin_box yMax] == [$die yMax] && ([$pin_box xMax] <= [$store_box xMin] || [$pin_box xMin] >= [$store_box xMax])}]
    } else {
      set ok [expr {[$pin_box yMin] == [$die yMin] && [$pin_box xMin] >= $gap_left && [$pin_box xMax] <= $gap_right}]
    }
    if {!$ok} {
      lappend misplaced $name
    }
  }
  result "pin sides" [expr {![llength $misplaced]}] \
    "$signal_pins signal pins, pixel pins north beside the SRAM, others south between the tables[expr {[llength $misplaced] ? ", misplaced: [lrange $misplaced 0 4]" : ""}]"

  # Routing layers
  set tech [ord::get_db_tech]
  set limits [read [open $limits_file]]
  if {![regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer] || ![regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> supply_layer]} {
    error "routing layers not found in $limits_file"
  }
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set min_level [$block getMinRoutingLayer]
  set max_level [$block getMaxRoutingLayer]
  result "signal layers" [expr {$min_level >= 1 && $max_level == $top_level}] \
    "routing levels $min_level to $max_level, $top_layer is level $top_level"
  set supply_layers {}
  foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] ni {POWER GROUND}} continue
    foreach pin [$term getBPins] {
      foreach pin_box [$pin getBoxes] {
        dict set supply_layers [[$pin_box getTechLayer] getName] 1
      }
    }
  }
  result "supply pins" [expr {[dict keys $supply_layers] eq [list $supply_layer]}] \
    "supply pins on [dict keys $supply_layers], $supply_layer wanted"
  set high_wires 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
  result "signal wires" [expr {$high_wires == 0}] "$high_wires signal wire shapes above $top_layer"

  # Scan chains
  set scan_flops {}
  set plain_flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      dict set scan_flops [$inst getName] 0
    } elseif {[string match sg13g2_df* $master]} {
      lappend plain_flops [$inst getName]
    }
  }
  result "scan flops" [expr {![llength $plain_flops] && [dict size $scan_flops]}] \
    "[dict size $scan_flops] scan flops, [llength $plain_flops] without scan"
  set enable_net [[$block findBTerm scan_en] getNet]
  set enabled [reachable_pins $enable_net SCE]
  set disabled {}
  foreach name [dict keys $scan_flops] {
    if {[lsearch -exact $enabled $name] < 0} {
      lappend disabled $name
    }
  }
  result "scan enable" [expr {![llength $disabled]}] "[llength $disabled] scan flops off scan_en"
  set lengths {}
  for {set chain 0} {$chain < 4} {incr chain} {
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
      result "chain $chain" 0 "scan_in\[$chain\] or scan_out\[$chain\] missing"
      continue
    }
    set net [$in_term getNet]
    set length 0
    set last ""
    set problem ""
    while {1} {
      set next [reachable_pins $net SCD]
      set ports [reachable_ports $net]
      if {[llength $next] == 0} {
        if {$ports ne [list [$out_term getName]]} {
          set problem "ends at [expr {$last eq "" ? "scan_in" : $last}] without reaching scan_out\[$chain\] (ports: $ports)"
        }
        break
      }
      if {[llength $next] > 1} {
        set problem "forks after [expr {$last eq "" ? "scan_in" : $last}] into [llength $next] flops"
        break
      }
      if {[string match *sync*/stage1* $last] && [lindex $next 0] ne [string map {stage1 stage2} $last]} {
        set problem "takes the synchronizer first stage $last on to [lindex $next 0], not to its second stage"
        break
      }
      set last [lindex $next 0]
      if {![dict exists $scan_flops $last]} {
        set problem "reaches $last, which is no scan flop"
        break
      }
      if {[dict get $scan_flops $last]} {
        set problem "meets $last a second time"
        break
      }
      dict set scan_flops $last 1
      incr length
      set net [[[$block findInst $last] findITerm Q] getNet]
      if {$net eq "NULL"} {
        set problem "stops at $last, whose Q is open"
        break
      }
    }
    if {$problem eq "" && [string match *sync*/stage1* $last]} {
      set problem "ends on the synchronizer first stage $last"
    }
    lappend lengths $length
    result "chain $chain" [expr {$problem eq ""}] \
      [expr {$problem eq "" ? "scan_in\[$chain\] to scan_out\[$chain\] through $length flops, last $last" : $problem}]
  }
  set missing [llength [dict filter $scan_flops value 0]]
  result "every flop on a chain" [expr {$missing == 0}] "$missing scan flops on no chain"
  if {[llength $lengths] == 4} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    result "chain balance" [expr {$spread <= 2}] "lengths $lengths"
  }
}

# Scan pins reached from a net through buffers and delay cells
proc reachable_pins {net pin_name} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[[$term getMTerm] getName] eq $pin_name && [string match sg13g2_sdf* $master]} {
      lappend found [$inst getName]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[reachable_pins [$out getNet] $pin_name]
        }
      }
    }
  }
  return $found
}

# Output ports reached from a net through buffers and delay cells
proc reachable_ports {net} {
  set found {}
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      lappend found [$term getName]
    }
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[reachable_ports [$out getNet]]
        }
      }
    }
  }
  return $found
}

if {[catch run_checks message]} {
  puts "check: could not run: $message"
  exit 2
}
puts "lane floorplan: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
