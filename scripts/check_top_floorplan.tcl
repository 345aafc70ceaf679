# Top floorplan and scan check

if {![info exists ::env(TOP_CHECK_DB)] || ![file exists $::env(TOP_CHECK_DB)]} {
  puts "check_top_floorplan: set TOP_CHECK_DB to a placed database"
  exit 1
}
source flow/top/libs.tcl
read_db $::env(TOP_CHECK_DB)
puts "check_top_floorplan: checking $::env(TOP_CHECK_DB)"
read_sdc $::env(TOP_SDC)
set block [ord::get_db_block]
set passed 0
set failed 0

proc verdict {ok what} {
  global passed failed
  if {$ok} {
    incr passed
    puts "check_top_floorplan: pass  $what"
  } else {
    incr failed
    puts "check_top_floorplan: FAIL  $what"
  }
}

proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# Collect the macros
set lanes {}
set banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    menard_lane { lappend lanes $inst }
    RM_IHPSG13_2P_512x32_c2_bm_bist { lappend banks $inst }
  }
}
set by_x {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}}
set lanes [lsort -command $by_x $lanes]
set banks [lsort -command $by_x $banks]
set die [$block getDieArea]
set core [$block getCoreArea]
verdict [expr {[llength $lanes] == 4 && [llength $banks] == 2}] "four lanes and two buffer banks"
if {[llength $lanes] != 4 || [llength $banks] != 2} {
  puts "check_top_floorplan: $passed passed, $failed failed"
  exit 1
}

# Lanes in one row under the north edge, west to east, with plain channels
set row_y [[[lindex $lanes 0] getBBox] yMin]
set names_ok 1
set row_ok 1
set index 0
foreach inst $lanes {
  if {[$inst getName] ne "u_lane$index"} { set names_ok 0 }
  set box [$inst getBBox]
  if {[$box yMin] != $row_y || [$box yMax] + 2 * [ord::microns_to_dbu 3.78] != [$core yMax]
      || [$inst getOrient] ne "R0"} { set row_ok 0 }
  incr index
}
verdict $names_ok "u_lane0 to u_lane3 stand west to east"
verdict $row_ok "lanes in one row two rows below the core's north edge, in R0"

# One row above the lanes, clear of their edge
# A row that abuts the lanes puts its lower rail into their Metal1
# obstruction, so at least one Metal1 track lies between them.
set lane_top [[[lindex $lanes 0] getBBox] yMax]
set band_rows {}
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] >= $lane_top} { lappend band_rows [um [expr {[lindex [$row getOrigin] 1] - $lane_top}]] }
}
verdict [expr {[llength $band_rows] == 1 && [lindex $band_rows 0] >= 0.42}] \
  "one row above the lanes, at least 0.42 um clear of their edge (rows at [join $band_rows {, }] um above them)"

# Pixel port buffers in the row above the lanes
set pixel_ok 1
set pixel_ports 0
foreach bterm [$block getBTerms] {
  if {![string match pix_* [$bterm getName]]} continue
  incr pixel_ports
  set buffers {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { lappend buffers [$iterm getInst] }
  }
  if {[llength $buffers] != 1} {
    set pixel_ok 0
    puts "check_top_floorplan: [$bterm getName] meets [llength $buffers] buffers"
    continue
  }
  set inst [lindex $buffers 0]
  set lane_pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] getName] eq "menard_lane"} { incr lane_pins }
    }
  }
  if {[lindex [$inst getLocation] 1] < $lane_top || [$inst getPlacementStatus] ne "FIRM" || $lane_pins != 1} {
    set pixel_ok 0
    puts "check_top_floorplan: [$bterm getName] buffer [$inst getName] is not fixed above the lanes beside one lane pin"
  }
}
set band_others 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [lindex [$inst getLocation] 1] < $lane_top} continue
  if {[$inst getPlacementStatus] ne "FIRM"} { incr band_others }
}
if {$band_others} {
  set pixel_ok 0
  puts "check_top_floorplan: $band_others other cells stand above the lanes"
}
verdict [expr {$pixel_ok && $pixel_ports == 40}] "each of the 40 pixel ports ($pixel_ports) meets one buffer, fixed above the lanes, that meets one lane pin"
set channels {}
foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
  lappend channels [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
}
verdict [expr {[tcl::mathfunc::max {*}$channels] <= 30.0 && [tcl::mathfunc::min {*}$channels] > 0}] \
  "channels between lanes $channels um, at most 30"
set strip_top $row_y
puts [format "check_top_floorplan: die %.2f x %.2f um, strip %.2f um high" \
  [um [$die dx]] [um [$die dy]] [um [expr {$strip_top - [$core yMin]}]]]

# Buffer banks against the south edge, mirrored, around the centre
set banks_ok 1
foreach inst $banks {
  if {[[$inst getBBox] yMin] != [$core yMin] || [$inst getOrient] ne "MX"} { set banks_ok 0 }
}
verdict $banks_ok "buffer banks on the core's south edge, in MX with pins north"
set gap_west [[[lindex $banks 0] getBBox] xMax]
set gap_east [[[lindex $banks 1] getBBox] xMin]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
verdict [expr {abs(($gap_west + $gap_east) / 2 - $centre) <= [ord::microns_to_dbu 1.0]}] \
  "gap between the banks centred on the die"

# Pins on their edges
proc pin_box {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} { return {} }
  return [[lindex [$bterm getBPins] 0] getBBox]
}
set north_ok 1
set index 0
foreach inst $lanes {
  set box [$inst getBBox]
  set names [list "pix_valid\[$index\]" "pix_ready\[$index\]"]
  for {set bit 0} {$bit < 8} {incr bit} { lappend names "pix_data\[[expr {8 * $index + $bit}]\]" }
  foreach name $names {
    set pin [pin_box $name]
    if {$pin eq "" || [$pin yMax] != [$die yMax] || [$pin xMin] < [$box xMin] || [$pin xMax] > [$box xMax]} {
      set north_ok 0
      puts "check_top_floorplan: $name is not on the north edge above [$inst getName]"
    }
  }
  incr index
}
verdict $north_ok "pixel pins on the north edge above their lanes"
set south_ok 1
set south_names {out_valid out_ready core_clk core_rst_n}
for {set bit 0} {$bit < 32} {incr bit} { lappend south_names "out_data\[$bit\]" }
foreach name $south_names {
  set pin [pin_box $name]
  if {$pin eq "" || [$pin yMin] != [$die yMin] || [$pin xMin] < $gap_west || [$pin xMax] > $gap_east} {
    set south_ok 0
    puts "check_top_floorplan: $name is not on the south edge between the banks"
  }
}
verdict $south_ok "output, core clock and core reset pins on the south edge between the banks"
set west_ok 1
set west_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(h|irq|scan_|test_mode)} $name] || [$bterm getSigType] in {POWER GROUND}} continue
  incr west_count
  set pin [pin_box $name]
  if {$pin eq "" || [$pin xMin] != [$die xMin] || [$pin yMax] > $strip_top} {
    set west_ok 0
    puts "check_top_floorplan: $name is not on the west edge within the strip"
  }
}
verdict [expr {$west_ok && $west_count == 101}] "$west_count bus, interrupt and scan pins on the west edge within the strip"

# Keep-outs: cells only in the strip, none on a macro
set keepout_ok 1
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  # The pixel port buffers above the lanes are checked above
  if {[$box yMin] >= $lane_top && [$inst getPlacementStatus] eq "FIRM"} continue
  set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
  if {[$box yMax] > $strip_top} {
    set keepout_ok 0
    puts "check_top_floorplan: [$inst getName] stands above the strip"
  }
  foreach macro [concat $lanes $banks] {
    set other [$macro getBBox]
    if {[$box xMin] < [$other xMax] && [$box xMax] > [$other xMin] && [$box yMin] < [$other yMax] && [$box yMax] > [$other yMin]} {
      set keepout_ok 0
      puts "check_top_floorplan: [$inst getName] overlaps [$macro getName]"
    }
  }
}
verdict $keepout_ok "cells only in the strip and clear of every macro, but for the pixel port buffers; channels plain"

# Utilization of the strip
# The strip is as tall as the banks need and as long as the lanes, so the
# logic fills little of it; past 60% the channels along the banks would crowd.
set strip_area [expr {double([$core dx]) * ($strip_top - [$core yMin])}]
foreach inst $banks {
  set box [$inst getBBox]
  set strip_area [expr {$strip_area - double([$box getDX]) * [$box getDY]}]
}
set utilization [expr {100.0 * $cell_area / $strip_area}]
verdict [expr {$utilization <= 60.0}] [format "strip utilization %.1f%% of the area beside the banks, at most 60%%" $utilization]

# Layers: signal pins up to TopMetal1, supply pins on TopMetal2, no TopMetal1 over the lanes
set tech [ord::get_db_tech]
set top_level [[$tech findLayer TopMetal1] getRoutingLevel]
set layers_ok 1
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[[$box getTechLayer] getName] ne "TopMetal2"} { set layers_ok 0 }
      } elseif {$level > $top_level} {
        set layers_ok 0
      }
    }
  }
}
verdict $layers_ok "signal pins at or below TopMetal1, supply pins on TopMetal2"
set blocked_ok 1
set clearance [ord::microns_to_dbu 2.0]
foreach inst $lanes {
  set box [$inst getBBox]
  lassign [$inst getLocation] origin_x origin_y
  set spans {}
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[[$shape getTechLayer] getName] eq "TopMetal1" && [$shape yMin] <= [$box yMin] && [$shape yMax] >= [$box yMax]} {
      lappend spans [list [$shape xMin] [$shape xMax]]
    }
  }
  foreach shape [[$inst getMaster] getObstructions] {
    if {[[$shape getTechLayer] getName] eq "TopMetal1" && [$shape yMin] == 0 && [$shape yMax] == [[$inst getMaster] getHeight]} {
      lappend spans [list [expr {$origin_x + [$shape xMin]}] [expr {$origin_x + [$shape xMax]}]]
    }
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "TopMetal1"} continue
        lappend spans [list [expr {$origin_x + [$shape xMin] - $clearance}] [expr {$origin_x + [$shape xMax] + $clearance}]]
      }
    }
  }
  set reach [$box xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right
    if {$reach >= [$box xMax]} break
    if {$left > $reach} {
      set blocked_ok 0
      puts [format "check_top_floorplan: TopMetal1 free over %s from %.2f to %.2f um" [$inst getName] [um $reach] [um $left]]
      break
    }
    set reach [expr {max($reach, $right)}]
  }
  if {$reach < [$box xMax]} { set blocked_ok 0 }
}
verdict $blocked_ok "no free TopMetal1 over a lane beyond 2 um around its supply straps"

# TopMetal2 lines wider than 5 um keep 5 um from a neighbour that runs beside them for over 50 um (TM2.bR)
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set wide_limit [ord::microns_to_dbu 5.0]
set run_limit [ord::microns_to_dbu 50.0]
set tm2_ok 1
foreach first $straps {
  lassign $first ax0 ay0 ax1 ay1
  foreach second $straps {
    if {$first eq $second} continue
    lassign $second bx0 by0 bx1 by1
    set a_width [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
    set b_width [expr {min($bx1 - $bx0, $by1 - $by0)}]
    if {max($a_width, $b_width) <= $wide_limit} continue
    set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {($run_x > $run_limit && $gap_y >= 0 && $gap_y < $wide_limit) || ($run_y > $run_limit && $gap_x >= 0 && $gap_x < $wide_limit)} {
      set tm2_ok 0
    }
  }
}
verdict [expr {[llength $straps] > 0 && $tm2_ok}] "[llength $straps] TopMetal2 straps keep TM2.bR"

# Scan chains
proc driven_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# Follow a scan net through repair buffers to the next scan input or port
proc next_scan_input {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
    }
    foreach iterm [driven_loads $net] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SCD" || ([string match scan_in* $pin] && [[$inst getMaster] isBlock])} {
        lappend found $iterm
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      }
    }
  }
  return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}

set clock_of {}
foreach clock {core_clk hclk} {
  foreach cell [all_registers -clock $clock -cells] { dict set clock_of [sta::sta_to_db_inst $cell] $clock }
}
set seen {}
set chains_ok 1
for {set chain 0} {$chain < 5} {incr chain} {
  set expected [expr {$chain < 4 ? "core_clk" : "hclk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set lane_order {}
  set previous {}
  set ok 1
  while {1} {
    if {$net eq "NULL"} { set ok 0; break }
    set next [next_scan_input $net]
    if {$next eq ""} { set ok 0; puts "check_top_floorplan: chain $chain breaks after [$net getName]"; break }
    if {[string match *dbBTerm* $next]} {
      if {[$next getName] ne "scan_out\[$chain\]"} { set ok 0 }
      break
    }
    set inst [$next getInst]
    if {[[$inst getMaster] getName] eq "menard_lane"} {
      lappend lane_order [$inst getName]
      set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
      set previous $inst
      continue
    }
    if {[dict exists $seen $inst]} { set ok 0; break }
    dict set seen $inst $chain
    incr flops
    if {![dict exists $clock_of $inst] || [dict get $clock_of $inst] ne $expected} {
      set ok 0
      puts "check_top_floorplan: [$inst getName] on chain $chain is not clocked by $expected"
    }
    if {$chain < 4 && [llength $lane_order] < 4} { set ok 0; puts "check_top_floorplan: top flop ahead of the lanes on chain $chain" }
    set previous $inst
    set net [[$inst findITerm Q] getNet]
  }
  if {$previous ne "" && [string match */stage1\$* [$previous getName]]} {
    set ok 0
    puts "check_top_floorplan: chain $chain ends on the first stage [$previous getName]"
  }
  if {$chain < 4 && $lane_order ne {u_lane0 u_lane1 u_lane2 u_lane3}} { set ok 0 }
  if {$chain == 4 && [llength $lane_order]} { set ok 0 }
  if {!$ok} { set chains_ok 0 }
  puts "check_top_floorplan: chain $chain runs through [expr {[llength $lane_order] ? $lane_order : {no lane}}], then $flops top flops"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_flops }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} { incr plain_flops }
}
verdict $chains_ok "chains 0 to 3 run through u_lane0 to u_lane3 then top core_clk flops, chain 4 through hclk flops"
verdict [expr {[dict size $seen] == $scan_flops && $plain_flops == 0}] "every flop is a scan flop on one chain ([dict size $seen] of $scan_flops)"

# Synchronizer first stages feed only their second stage
set sync_ok 1
foreach inst [$block getInsts] {
  if {![string match */stage1\$* [$inst getName]]} continue
  # Tie cells beside a first stage take its name
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  set loads [driven_loads [[$inst findITerm Q] getNet]]
  set owners [lsort -unique [lmap iterm $loads {$iterm getInst}]]
  if {[llength $owners] != 1} {
    set sync_ok 0
    puts "check_top_floorplan: [$inst getName] feeds [llength $owners] cells"
  }
}
verdict $sync_ok "every synchronizer's first stage feeds its second stage alone"

puts "check_top_floorplan: $passed passed, $failed failed"
if {$failed} { exit 1 }
