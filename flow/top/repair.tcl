# Top repair of the routed database

source flow/top/libs.tcl
source flow/top/limits.tcl
set input $::env(TOP_REPAIR_INPUT)
set output $::env(TOP_REPAIR_OUTPUT)
read_db $build/$input.odb

# Join the pixel port buffers' supply pins
# Held from repairs since placement, the buffers were also skipped by every
# global_connect after it (ODB-0383), and sign-off found their 80 supply pins
# on no net in run T22.
foreach inst [pixel_port_buffers] { $inst setDoNotTouch 0 }
global_connect
keep_pixel_ports
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_wire_parasitics
set_top_dont_use
set block [ord::get_db_block]

# Read the extracted parasitics over a placement estimate
# The repairs drop the extracted parasitics of every net whose pins they
# change. Without an estimate those nets fell back to no wire at all
# (EST-0027): on run T21b the round read +0.029 ns after resizing three cells
# where the extraction after it read -0.131 ns. With the placement estimate
# loaded first, such nets get the per-layer figures above, and the same round
# on the same input read +0.023 ns in the session and -0.011 ns extracted.
# Recovery and removal are timed, as at sign-off.
sta::set_recovery_removal_checks_enabled 1
estimate_parasitics -placement
read_spef -corner slow $build/${input}_slow.spef
read_spef -corner fast $build/${input}_fast.spef
report_stage ${output}_before

# Gate pins over the antenna ratio
proc antenna_pins {report_file} {
  check_antennas -report_file $report_file
  set file [open $report_file]
  set lines [split [read $file] \n]
  close $file
  set pins {}
  set pin {}
  foreach line $lines {
    if {[regexp {^Net:\s+(\S+)} $line]} {
      set pin {}
    } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
    } elseif {$pin ne {} && [string match *VIOLATED* $line]} {
      dict set pins $pin 1
    }
  }
  return [dict keys $pins]
}

# Put a diode beside each such pin
# A diode leaves its net's wires in place: the router only joins it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_index 0
proc add_diodes {pins} {
  global block diode_master diode_index output
  set diodes {}
  foreach pin $pins {
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
      error "repair: cannot split pin name $pin"
    }
    set inst [$block findInst [string map {\\ {}} $inst_name]]
    if {$inst eq "NULL"} { set inst [$block findInst $inst_name] }
    if {$inst eq "NULL"} {
      error "repair: no instance $inst_name in the routed database"
    }
    set term [$inst findITerm $term_name]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      error "repair: no connected pin $term_name on $inst_name"
    }
    set diode [odb::dbInst_create $block $diode_master routed_diode_${output}_$diode_index]
    lassign [$inst getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$term getNet]
    lappend diodes $diode
    incr diode_index
  }
  global_connect
  return $diodes
}

set pins [antenna_pins $build/reports/${output}_antenna_before.rpt]
puts "repair: [llength $pins] gate pins over the antenna ratio"

# Record each net's pins and each cell's place and master
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
proc cell_signature {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_signature $net]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_signature $inst]
}

# Repair slew, load, setup and hold on the extracted parasitics
# The margins cover the changed nets, which the repairs see as estimated: a
# trial on run T20 with 5% left a fanout buffer at 350 fF against 300, and
# the trial above read 0.034 ns less setup slack and 0.022 ns less hold slack
# extracted than in the session.
# The rounds after the clock leaf and diode stages pass the check's own
# margins, so that they change only the pins that the check counts, since
# each net that such a round lays anew may detour above the banks.
set slew_margin 20
set cap_margin 20
if {[info exists ::env(TOP_REPAIR_MARGINS)]} {
  if {![regexp {^([0-9]+) ([0-9]+)$} $::env(TOP_REPAIR_MARGINS) -> slew_margin cap_margin]} {
    error "repair: TOP_REPAIR_MARGINS must be two percentages, not '$::env(TOP_REPAIR_MARGINS)'"
  }
}
puts "repair: slew margin $slew_margin%, load margin $cap_margin%"

# Nets over their fanout limit only through antenna diodes
# The diode stages put diodes on nets whose fanout the repairs had set. A
# diode is no logic load, and the flow's check and sign-off count no miss
# there, but repair_design would split such a net with a buffer, and the
# incremental route may lay the new nets as detours above the banks. These
# nets are held from repair_design only.
proc diode_fanout_nets {} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+([0-9]+)\s+([0-9]+)(\s+-?[0-9]+)?\s+\(VIOLATED\)$} $line -> pin limit fanout]} {
      error "repair: unparsed line in the fanout report: $line"
    }
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net eq {}} {
      error "repair: no net at $pin"
    }
    set logic 0
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property [get_cells -of_objects $load] ref_name] ne "sg13g2_antennanp"} { incr logic }
    }
    if {$logic <= $limit} { lappend nets $net }
  }
  return $nets
}
set held_nets [diode_fanout_nets]
foreach net $held_nets { set_dont_touch $net }
puts "repair: [llength $held_nets] nets over their fanout limit only through diodes, held from repair_design"
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
foreach net $held_nets { unset_dont_touch $net }

# Buffer each driver whose net reads near a limit
# repair_design plans its buffers on each net's Steiner estimate. A net
# whose routed wire is about twice that estimate, or whose driver is an SRAM
# output, passes through it unchanged even where the extraction reads it at
# its limit (run S14's flop outputs at 297 and 291 of 300 fF, and bank 0's
# B_DOUT[19] at 64.3 of 64 fF). So every driver whose net the check would
# count, with its margins of 1% on slew and 5% on load, gets a buffer. An
# SRAM output gets it at the pin. Any other driver has the buffer's own load
# limit, so the buffer goes halfway to its far loads and drives only those,
# and each part carries about half the wire.
set near_limit_buffers 0
proc near_limit_drivers {} {
  set drivers {}
  foreach {check margin} {max_capacitance 0.05 max_slew 0.01} {
    lassign [near_limit_pins $check $margin] rows found
    foreach row $found {
      lassign $row name limit value
      set pin [get_pins -quiet $name]
      if {$pin eq {}} {
        if {[get_ports -quiet $name] eq {}} {
          error "repair: no pin or port $name"
        }
        puts "repair: port $name at $value of $limit on $check, left to the check"
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq {}} {
        error "repair: no net at $name"
      }
      set driver [sta::net_driver_pins $net]
      if {[llength $driver] != 1} {
        puts "repair: [get_full_name $net] at $name has [llength $driver] driver pins, left to the check"
        continue
      }
      dict set drivers [get_full_name $driver] [list $driver $net "$check $name $value of $limit"]
    }
  }
  return $drivers
}
proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  if {!$ok} {
    error "repair: no location for [get_full_name $pin]"
  }
  return [list $x $y]
}
proc buffer_near_limit_drivers {stage} {
  global near_limit_buffers output
  set drivers [near_limit_drivers]
  dict for {name entry} $drivers {
    lassign $entry driver net reason
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK" || [$db_net isDoNotTouch] || [llength [$db_net getBTerms]]} {
      puts "repair: $name ($reason) drives a clock, held or port net, left to the check"
      continue
    }
    set buffer_name "load_buffer_${output}_$near_limit_buffers"
    set master [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getMaster]
    if {[string match RM_IHPSG13_* [$master getName]]} {
      lassign [pin_location $driver] x y
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net -buffer_name $buffer_name \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      puts "repair: $stage, buffer at $name ($reason)"
    } else {
      lassign [pin_location $driver] driver_x driver_y
      set loads {}
      set farthest 0
      foreach load [sta::net_load_pins $net] {
        lassign [pin_location $load] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        lappend loads [list $load $x $y $distance]
        set farthest [expr {max($farthest, $distance)}]
      }
      if {![llength $loads]} {
        puts "repair: $name ($reason) drives no load pin, left to the check"
        continue
      }
      set far {}
      set sum_x 0
      set sum_y 0
      foreach load $loads {
        lassign $load pin x y distance
        if {$distance >= $farthest / 2} {
          lappend far $pin
          incr sum_x $x
          incr sum_y $y
        }
      }
      set x [expr {($driver_x + $sum_x / [llength $far]) / 2}]
      set y [expr {($driver_y + $sum_y / [llength $far]) / 2}]
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $far -buffer_name $buffer_name \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      puts [format "repair: %s, buffer %.0f um from %s for %d of %d loads (%s)" $stage \
        [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] $name [llength $far] [llength $loads] $reason]
    }
    incr near_limit_buffers
  }
}
buffer_near_limit_drivers "after repair_design"

# Repair setup with the resizer in the first two rounds, and by sizing up
# drivers in the later ones
# On a database that has been through two rounds, repair_timing -setup
# crashed in the global router's net callback (signal 11 in
# GlobalRouter::addDirtyNet) on its first pin swap or resize, in runs S3 and
# S4. The later rounds mend nets that the router detoured, which need
# stronger drivers: a driver with a stronger variant in the kit is sized up,
# and one without gets a buffer beside it. Pin swapping is left out
# everywhere, since it crashed first.
# A check round whose check found setup met leaves setup alone: sizing
# drivers up in a round called for hold reroutes their nets, and detours in
# that reroute can cost more setup than the sizing gains.
if {$::env(TOP_REPAIR_SETUP) eq "resizer"} {
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_pin_swap
} elseif {$::env(TOP_REPAIR_SETUP) eq "none"} {
  puts "repair: setup met at the check, no setup repair"
} elseif {$::env(TOP_REPAIR_SETUP) ne "sizing"} {
  error "repair: unknown setup repair $::env(TOP_REPAIR_SETUP)"
} else {
  set db [ord::get_db]
  set buffered {}
  for {set pass 1} {$pass <= 4} {incr pass} {
    set sized {}
    foreach path [find_timing_paths -path_delay max -slack_max 0.05 -group_path_count 200 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[dict exists $sized [$inst getName]] || [$inst isDoNotTouch]} continue
        if {![regexp {^(sg13g2_.*)_([12])$} [[$inst getMaster] getName] -> family strength]} continue
        if {[regexp {dfrbp|dlh|slgcp} $family]} continue
        set stronger NULL
        foreach next {4 2} {
          if {$next > $strength} {
            set stronger [$db findMaster ${family}_$next]
            if {$stronger ne "NULL"} break
          }
        }
        if {$stronger ne "NULL"} {
          $inst swapMaster $stronger
          dict set sized [$inst getName] 1
          continue
        }
        # A driver with no stronger variant gets a buffer beside it where its
        # output is slow: in run S5 an sg13g2_o21ai_1 and an sg13g2_a21oi_1
        # on FIFO 1's read path drove 128 and 116 fF at 1.9 and 1.5 ns.
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]]
            || [dict exists $buffered [$net getName]]} continue
        # Read the slew in the user's unit, ns
        # Scaled by 1e9 as if in seconds, every pin read as slow, and every
        # driver of this kind on a path within 0.05 ns got a buffer in each
        # pass: in run S9's fourth round a nor2_2 on FIFO 1's read path got
        # four buf_4 in a row, and the top fell from -0.381 to -1.585 ns.
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
          error "repair: no slew at [get_full_name $pin]"
        }
        if {$slew < 0.6} continue
        lassign [$inst getLocation] x y
        set buffer_name "sized_buffer_${output}_[dict size $buffered]"
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $buffer_name
        dict set buffered [$net getName] 1
        dict set sized [$inst getName] 1
      }
    }
    puts [format "repair: sizing pass %d, %d drivers sized up or buffered (%d buffers), setup %.3f ns" $pass \
      [dict size $sized] [dict size $buffered] [expr {[sta::worst_slack_cmd max] * 1e9}]]
    if {![dict size $sized]} break
  }
}
repair_timing -hold -hold_margin 0.05
buffer_near_limit_drivers "after the timing repairs"
puts "repair: $near_limit_buffers drivers near a slew or load limit buffered"

# Start the incremental global route after the repairs
# With it running, the repairs asked the global router for the changed nets'
# routes: repair_timing stopped with GRT-0703 (no segment at a pin) in run
# T22's first round, and diodes joined before the repairs stopped
# repair_design with EST-0104. The changed nets are marked for it below.
global_route -start_incremental
add_diodes $pins
puts "repair: $diode_index diodes"

# Legalize new and changed cells only
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_signature $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# Unroute every net whose pins changed or moved, and each signal net in a
# router violation that the input still has
# The router writes no report when it ends clean, so the input's count of
# violations says whether one must be there.
set violation_nets {}
set file [open $build/reports/${input}_violations.txt]
set counted [regexp -line {^router violations (\d+)$} [read $file] -> previous_violations]
close $file
if {!$counted} {
  error "repair: no router count in $build/reports/${input}_violations.txt"
}
set previous_drc $::env(TOP_REPAIR_DRC)
if {$previous_violations > 0 || [file exists $previous_drc]} {
  set file [open $previous_drc]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} { dict set violation_nets $name 1 }
      }
    }
  }
  close $file
}
puts "repair: [dict size $violation_nets] signal nets in the input's router violations"
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_signature $inst]} {
    dict set changed_cells $name 1
  }
}
set touched_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched || [dict exists $violation_nets $name]} { lappend touched_nets $net }
}

# Lay each such net anew, so that the incremental global route routes it
# The global route follows only changes made after it started, and the
# repairs ran before that: in run T22, 27 new nets were left with no guide
# and no wire. A net made now, with the same name and pins, is routed.
set unrouted 0
set remade {}
foreach net $touched_nets {
  set name [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
  if {[$net isDoNotTouch]} {
    error "repair: net $name is held from repairs but was changed"
  }
  set copy [odb::dbNet_create $block "${name}_remade"]
  $copy setSigType [$net getSigType]
  if {[$net getNonDefaultRule] ne "NULL"} { $copy setNonDefaultRule [$net getNonDefaultRule] }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $copy
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $copy
  }
  odb::dbNet_destroy $net
  $copy rename $name
  lappend remade $name
}
puts "repair: [dict size $changed_cells] cells added or changed, [llength $remade] nets laid anew, $unrouted of them unrouted"

utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose
set route_log [utl::teeStringEnd]
if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $route_log -> overflow]} {
  error "repair: no congestion report from the incremental global route"
}
puts "repair: incremental global route overflow $overflow"

# Check that every net laid anew has a global route
set missing {}
foreach name $remade {
  set net [$block findNet $name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [llength [$net getGuides]] == 0} { lappend missing $name }
}
if {[llength $missing]} {
  error "repair: [llength $missing] nets have no global route: [lrange $missing 0 9]"
}
puts "repair: every one of the [llength $remade] nets laid anew has a global route"

# Keep the rerouted nets off the banks' Metal4
# A bank's Metal4 is its supply stripes and obstructions with 0.26 um gaps,
# yet the incremental routes dropped Metal5 vias into the pin edge of bank 0
# and shorted VSS there (run S9's second round, and the fourth round of its
# rerun with the mended sizing). The obstructions last for this stage only.
set metal4 [[[ord::get_db] getTech] findLayer Metal4]
set bank_obstructions {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend bank_obstructions [odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "repair: Metal4 held over [llength $bank_obstructions] banks"
if {[llength $bank_obstructions] != 2} {
  error "repair: expected two buffer banks, found [llength $bank_obstructions]"
}

# Route the changed nets
set drc_report $build/reports/${output}_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 20 -drc_report_iter_step 2 -verbose 1

# Diodes for the nets that the reroute broke
# Rerouted nets can break the rule again. Each round puts diodes at them,
# locks every other cell and routes again, at most three times.
for {set round 1} {$round <= 3} {incr round} {
  set pins [antenna_pins $build/reports/${output}_antenna_round$round.rpt]
  puts "repair: round $round, [llength $pins] gate pins over the antenna ratio"
  if {![llength $pins]} break
  global_route -start_incremental
  set diodes [add_diodes $pins]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $diodes} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  global_route -end_incremental -allow_congestion
  # A route that ends clean writes no report, so the last one goes first
  file delete -force $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
}
set antenna_nets [check_antennas -report_file $build/reports/${output}_antenna.rpt]
set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [llength [lsearch -all [split [read $report] \n] "violation type:*"]]
  close $report
}
puts "repair: $violations router violations, $antenna_nets antenna nets"
set summary [open $build/reports/${output}_violations.txt w]
puts $summary "router violations $violations"
puts $summary "antenna nets $antenna_nets"
close $summary
foreach obstruction $bank_obstructions { odb::dbObstruction_destroy $obstruction }
write_db $build/$output.odb
puts "repair: wrote $build/$output.odb"
