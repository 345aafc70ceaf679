# Top repair of the routed database

source flow/top/libs.tcl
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
repair_design -slew_margin 20 -cap_margin 20

# Repair setup with the resizer in the first two rounds, and by sizing up
# drivers in the later ones
# On a database that has been through two rounds, repair_timing -setup
# crashed in the global router's net callback (signal 11 in
# GlobalRouter::addDirtyNet) on its first pin swap or resize, in runs S3 and
# S4. The later rounds mend nets that the router detoured, which need
# stronger drivers, not new nets. Pin swapping is left out everywhere, since
# it crashed first.
if {$::env(TOP_REPAIR_SETUP) eq "resizer"} {
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_pin_swap
} else {
  set db [ord::get_db]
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
        if {$stronger eq "NULL"} continue
        $inst swapMaster $stronger
        dict set sized [$inst getName] 1
      }
    }
    puts [format "repair: sizing pass %d, %d drivers sized up, setup %.3f ns" $pass [dict size $sized] \
      [expr {[sta::worst_slack_cmd max] * 1e9}]]
    if {![dict size $sized]} break
  }
}
repair_timing -hold -hold_margin 0.05

# Put in the diodes after the repairs
# Diodes joined before the repairs stopped repair_design with EST-0104.
set diode_nets {}
foreach diode [add_diodes $pins] {
  dict set diode_nets [[[$diode findITerm A] getNet] getName] 1
}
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
proc router_violation_nets {report} {
  set nets {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} { dict set nets $name 1 }
      }
    }
  }
  close $file
  return $nets
}
if {$previous_violations > 0 || [file exists $previous_drc]} {
  set violation_nets [router_violation_nets $previous_drc]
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
  # A net with a new diode is routed again too: with its wires kept, the
  # detailed router did not join the diode.
  if {$touched || [dict exists $violation_nets $name] || [dict exists $diode_nets $name]} { lappend touched_nets $net }
}

# Lay each such net anew, so that the incremental global route routes it
# The global route follows only changes made after it started, and the
# repairs ran before that: in run T22, 27 new nets were left with no guide
# and no wire. A net made now, with the same name and pins, is routed.
proc lay_anew {nets} {
  global block unrouted
  set unrouted 0
  set remade {}
  foreach net $nets {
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
  return $remade
}
# Keep the global route of each net whose pins stayed the same
# Laid anew, a net whose only change was a resized or shifted cell went
# through the incremental global route again, which detoured it around the
# crowded rows above the banks: on run S5's routed top, a sizing-only first
# round took the FIFO read-select net u_merger/g_fifo[1].u_fifo/net4908 from
# 111 to 313 fF and read -1.157 ns extracted against +0.091 ns in its session.
# Such a net keeps its guides, loses only its wires and is routed again by the
# detailed router within them, as long as a guide still touches each of its
# pins. New nets, nets whose pins changed and nets in router violations go
# through the global route.
proc guides_cover_pins {net} {
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $boxes]} { return 0 }
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    set covered 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$pin xMax] >= $x0 && [$pin xMin] <= $x1 && [$pin yMax] >= $y0 && [$pin yMin] <= $y1} {
        set covered 1
        break
      }
    }
    if {!$covered} { return 0 }
  }
  return 1
}
set kept 0
set rerouted {}
foreach net $touched_nets {
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_signature $net]
      && ![dict exists $violation_nets $name] && [guides_cover_pins $net]} {
    if {[$net isDoNotTouch]} {
      error "repair: net $name is held from repairs but was changed"
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr kept
  } else {
    lappend rerouted $net
  }
}
puts "repair: $kept nets keep their global route and lose their wires"

# Start the incremental global route after the repairs and the legalization
# With it running, the repairs asked the global router for the changed nets'
# routes: repair_timing stopped with GRT-0703 (no segment at a pin) in run
# T22's first round. Started before the legalization, it also took every net
# of a moved cell as changed and routed it again. It routes the nets made
# from here on, and reads the other nets' guides as they are.
global_route -start_incremental
set remade [lay_anew $rerouted]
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
# Lay the nets of violations that the route left anew, and route them again
# In run S5 the third round's route ended with 10 violations and the fourth
# round's with a Metal5 short between two nets it had laid anew; each such
# round costs 20 to 30 minutes, a further route of a few nets a few.
proc router_violations {report} {
  if {![file exists $report]} { return 0 }
  set file [open $report]
  set count [llength [lsearch -all [split [read $file] \n] "violation type:*"]]
  close $file
  return $count
}
for {set attempt 1} {$attempt <= 2} {incr attempt} {
  set violations [router_violations $drc_report]
  if {!$violations} break
  set nets {}
  foreach name [dict keys [router_violation_nets $drc_report]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
  }
  puts "repair: route again, attempt $attempt: $violations violations, [llength $nets] signal nets laid anew"
  if {![llength $nets]} break
  global_route -start_incremental
  lay_anew $nets
  global_route -end_incremental -allow_congestion
  # A route that ends clean writes no report, so the last one goes first
  file delete -force $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
}
set antenna_nets [check_antennas -report_file $build/reports/${output}_antenna.rpt]
set violations [router_violations $drc_report]
puts "repair: $violations router violations, $antenna_nets antenna nets"
set summary [open $build/reports/${output}_violations.txt w]
puts $summary "router violations $violations"
puts $summary "antenna nets $antenna_nets"
close $summary
write_db $build/$output.odb
puts "repair: wrote $build/$output.odb"
