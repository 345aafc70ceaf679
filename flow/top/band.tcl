# Top band clearance

source flow/top/libs.tcl
read_db $build/5_5_repair.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Find the lane edge and the band rows
# The lower band row's rails and cells reach 0.22 um into the lanes, which
# sign-off's routing check reads as shorts to the lanes' Metal1 obstruction
# (run T22). Its buffers move to the upper row, and the row and its rail
# over the lanes go.
set lanes {}
set lane_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "menard_lane"} {
    lappend lanes [$inst getBBox]
    set lane_top [[$inst getBBox] yMax]
  }
}
set lower {}
set upper {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y == $lane_top} { set lower $row }
  if {$y > $lane_top} { set upper $row }
}
if {$lower eq {} || $upper eq {}} {
  error "band: no two rows above the lanes"
}

# Move the lower row's buffers up, each beside its pin
set site_width [[$upper getSite] getWidth]
set origin_x [lindex [$upper getOrigin] 0]
set upper_y [lindex [$upper getOrigin] 1]
set buffers [pixel_port_buffers]
set occupied {}
set moving {}
foreach inst $buffers {
  lassign [$inst getLocation] x y
  if {$y == $upper_y} {
    lappend occupied [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
  } else {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getBTerms]]} {
        set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      }
    }
    lappend moving [list [expr {([$box xMin] + [$box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}] $inst]
  }
}
proc free_site {x width} {
  global occupied origin_x site_width
  set x [expr {$origin_x + $site_width * round(double($x - $origin_x) / $site_width)}]
  for {set step 0} {$step < 400} {incr step} {
    foreach candidate [list [expr {$x + $step * $site_width}] [expr {$x - $step * $site_width}]] {
      set clear 1
      foreach span $occupied {
        if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} { set clear 0; break }
      }
      if {$clear} { return $candidate }
    }
  }
  error "band: no free site near $x"
}
set moved_nets {}
foreach target [lsort -integer -index 0 $moving] {
  lassign $target x inst
  set width [[$inst getMaster] getWidth]
  set site_x [free_site $x $width]
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
  $inst setOrient [$upper getOrient]
  $inst setLocation $site_x $upper_y
  $inst setPlacementStatus FIRM
  lappend occupied [list $site_x [expr {$site_x + $width}]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { lappend moved_nets [$iterm getNet] }
  }
}
puts "band: [llength $moving] buffers moved to the upper row, [llength $moved_nets] nets to route again"

# Drop the lower row and its rail over the lanes
odb::dbRow_destroy $lower
set dropped 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal1"} continue
      if {[$box yMin] >= $lane_top || [$box yMax] <= $lane_top} continue
      set over_lane 0
      foreach lane $lanes {
        if {[$box xMin] < [$lane xMax] && [$box xMax] > [$lane xMin]} { set over_lane 1 }
      }
      if {$over_lane} {
        odb::dbSBox_destroy $box
        incr dropped
      }
    }
  }
}
puts "band: $dropped rail shapes over the lane edge removed"

# Route the moved buffers' nets again
global_route -start_incremental
set remade {}
foreach net $moved_nets {
  set name [$net getName]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  $net setDoNotTouch 0
  set copy [odb::dbNet_create $block "${name}_remade"]
  $copy setSigType [$net getSigType]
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
global_route -end_incremental -allow_congestion
foreach name $remade {
  if {[llength [[$block findNet $name] getGuides]] == 0} {
    error "band: net $name has no global route"
  }
}
keep_pixel_ports
check_placement -verbose
set drc_report $build/reports/5_6_band_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [llength [lsearch -all [split [read $report] \n] "violation type:*"]]
  close $report
}
set antenna_nets [check_antennas -report_file $build/reports/5_6_band_antenna.rpt]
puts "band: $violations router violations, $antenna_nets antenna nets"
set summary [open $build/reports/5_6_band_violations.txt w]
puts $summary "router violations $violations"
puts $summary "antenna nets $antenna_nets"
close $summary
write_db $build/5_6_band.odb
puts "band: wrote $build/5_6_band.odb"
