# Top clock leaves at the typical corner

foreach name {TOP_BUILD TOP_SDC TOP_LANE_TYP_LIB TOP_CLOCK_INPUT TOP_CLOCK_OUTPUT TOP_CLOCK_DRC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock: $name is not set"
  }
}
set build $::env(TOP_BUILD)
set input $::env(TOP_CLOCK_INPUT)
set output $::env(TOP_CLOCK_OUTPUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Limit the clock pins' slew at typ_1p20V_25C
# Sign-off allows 150 ps there, and the rounds work at slow and fast only. In
# run S10 a FIFO 1 leaf buffer stood beside its parent, 300 to 560 um from
# its flops, and read 155.92 ps at sign-off (155.924 ps on the flow's own
# extraction). The stage keeps 10 ps for the nets that it lays anew.
set limit 0.140

# Typical views
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_views/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $::env(TOP_LANE_TYP_LIB)
read_db $build/$input.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
read_spef $build/$input.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
sta::worst_slack_cmd max

# Slew at each register clock pin
set over {}
set worst 0
set pins 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(s?df|dl)} [[$inst getMaster] getName]]} continue
  set term [$inst findITerm CLK]
  if {$term eq "NULL"} continue
  if {[$term getNet] eq "NULL"} {
    error "clock: [$inst getName]/CLK is on no net"
  }
  set pin [sta::find_pin "[$inst getName]/CLK"]
  if {$pin eq ""} {
    error "clock: no timing pin [$inst getName]/CLK"
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "clock: no slew at [$inst getName]/CLK"
  }
  incr pins
  set worst [expr {max($worst, $slew)}]
  if {$slew > $limit} {
    dict lappend over [[$term getNet] getName] [list [$inst getName] $slew]
  }
}
if {!$pins} {
  error "clock: no register clock pin in $input"
}
set report [open $build/reports/${output}_clock.txt w]
puts $report [format "clock pins %d, worst slew %.2f ps at typ_1p20V_25C, limit %.0f ps" $pins [expr {$worst * 1e3}] [expr {$limit * 1e3}]]
dict for {name sinks} $over {
  foreach sink $sinks {
    puts $report [format "over %s %s %.2f ps" $name [lindex $sink 0] [expr {[lindex $sink 1] * 1e3}]]
  }
}
puts [format "clock: %d clock pins, worst %.2f ps, %d leaf nets over %.0f ps" $pins [expr {$worst * 1e3}] \
  [dict size $over] [expr {$limit * 1e3}]]

# The input's router count goes on with it
set file [open $build/reports/${input}_violations.txt]
set counted [regexp -line {^router violations (\d+)$} [read $file] -> previous_violations]
close $file
if {!$counted} {
  error "clock: no router count in $build/reports/${input}_violations.txt"
}

if {![dict size $over]} {
  puts $report "moved 0"
  close $report
  file copy -force $build/reports/${input}_violations.txt $build/reports/${output}_violations.txt
  file delete -force $build/reports/${output}_drc.rpt
  if {[file exists $::env(TOP_CLOCK_DRC)]} {
    file copy -force $::env(TOP_CLOCK_DRC) $build/reports/${output}_drc.rpt
  }
  write_db $build/$output.odb
  puts "clock: no leaf over the limit; wrote $build/$output.odb unchanged"
  exit
}

# Routing layers, as at every other stage
source $platform/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Move each such leaf's driver to the centre of its sinks
# The centre is the median of the sinks' places on each axis. The driver's
# input net lengthens by the same move, and a buffer regenerates the edge.
global_route -start_incremental
set moved {}
set touched_nets {}
dict for {name sinks} $over {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "clock: no net $name"
  }
  set driver {}
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend driver [$term getInst]
      continue
    }
    lassign [[$term getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $driver] != 1} {
    error "clock: net $name has [llength $driver] drivers"
  }
  set driver [lindex $driver 0]
  if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    error "clock: net $name is driven by [[$driver getMaster] getName], not a clock buffer"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set middle [expr {[llength $xs] / 2}]
  set x [lindex $xs $middle]
  set y [lindex $ys $middle]
  lassign [$driver getLocation] from_x from_y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  dict set moved [$driver getName] 1
  lappend touched_nets $net [[$driver findITerm A] getNet]
  puts $report [format "moved %s from (%.2f, %.2f) to (%.2f, %.2f) um" [$driver getName] \
    [expr {$from_x / double($dbu)}] [expr {$from_y / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $report

# Legalize the moved drivers only
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# Signal nets in router violations that the input still has are laid anew too
if {$previous_violations > 0 || [file exists $::env(TOP_CLOCK_DRC)]} {
  set file [open $::env(TOP_CLOCK_DRC)]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
          set net [$block findNet $name]
          if {$net ne "NULL"} { lappend touched_nets $net }
        }
      }
    }
  }
  close $file
}

# Lay each changed net anew, so that the incremental global route routes it
# The same as in the repair rounds: a net made now, with the same name and
# pins, is routed by the incremental global route.
set remade {}
foreach net [lsort -unique $touched_nets] {
  set name [$net getName]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  if {[$net isDoNotTouch]} {
    error "clock: net $name is held from repairs"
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
puts "clock: [dict size $moved] drivers moved, [llength $remade] nets laid anew"

utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose
set route_log [utl::teeStringEnd]
if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $route_log -> overflow]} {
  error "clock: no congestion report from the incremental global route"
}
puts "clock: incremental global route overflow $overflow"
foreach name $remade {
  set net [$block findNet $name]
  set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$count > 1 && [llength [$net getGuides]] == 0} {
    error "clock: net $name has no global route"
  }
}

# Keep the rerouted nets off the banks' Metal4, as in the repair rounds
set metal4 [[[ord::get_db] getTech] findLayer Metal4]
set bank_obstructions {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend bank_obstructions [odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $bank_obstructions] != 2} {
  error "clock: expected two buffer banks, found [llength $bank_obstructions]"
}

# Route the changed nets
set drc_report $build/reports/${output}_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 20 -drc_report_iter_step 2 -verbose 1

# Diodes for nets that the reroute broke, at most three times
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_index 0
for {set round 1} {$round <= 3} {incr round} {
  set antenna_report $build/reports/${output}_antenna_round$round.rpt
  check_antennas -report_file $antenna_report
  set file [open $antenna_report]
  set pins {}
  set pin {}
  foreach line [split [read $file] \n] {
    if {[regexp {^Net:\s+(\S+)} $line]} {
      set pin {}
    } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
    } elseif {$pin ne {} && [string match *VIOLATED* $line]} {
      dict set pins $pin 1
    }
  }
  close $file
  set pins [dict keys $pins]
  puts "clock: round $round, [llength $pins] gate pins over the antenna ratio"
  if {![llength $pins]} break
  global_route -start_incremental
  set diodes {}
  foreach pin $pins {
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
      error "clock: cannot split pin name $pin"
    }
    set inst [$block findInst [string map {\\ {}} $inst_name]]
    if {$inst eq "NULL"} { set inst [$block findInst $inst_name] }
    if {$inst eq "NULL"} {
      error "clock: no instance $inst_name"
    }
    set term [$inst findITerm $term_name]
    set diode [odb::dbInst_create $block $diode_master clock_diode_${output}_$diode_index]
    lassign [$inst getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$term getNet]
    lappend diodes $diode
    incr diode_index
  }
  global_connect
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
  file delete -force $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
}
set antenna_nets [check_antennas -report_file $build/reports/${output}_antenna.rpt]
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [llength [lsearch -all [split [read $file] \n] "violation type:*"]]
  close $file
}
puts "clock: $violations router violations, $antenna_nets antenna nets, $diode_index diodes"
set summary [open $build/reports/${output}_violations.txt w]
puts $summary "router violations $violations"
puts $summary "antenna nets $antenna_nets"
close $summary
foreach obstruction $bank_obstructions { odb::dbObstruction_destroy $obstruction }
write_db $build/$output.odb
puts "clock: wrote $build/$output.odb"
