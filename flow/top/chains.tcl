# Top scan chains

set block [ord::get_db_block]

# Scan flops of each clock
proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

# Keep each synchronizer's two stages together, first stage leading, so that
# the first stage feeds only its second stage and no chain ends on it
proc second_stage {inst} {
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} { return [$iterm getInst] }
  }
  error "chains: [$inst getName] drives no second stage"
}

proc scan_units {flops} {
  set followers {}
  foreach inst $flops {
    if {[string match */stage1\$* [$inst getName]]} {
      dict set followers [second_stage $inst] $inst
    }
  }
  set units {}
  foreach inst $flops {
    if {[dict exists $followers $inst]} continue
    lassign [$inst getLocation] x y
    set unit [list $inst]
    if {[string match */stage1\$* [$inst getName]]} { lappend unit [second_stage $inst] }
    lappend units [list $x $y $unit]
  }
  return $units
}

# Order a band out along its lower half and back along its upper half
proc serpentine {units} {
  set units [lsort -integer -index 1 $units]
  set half [expr {[llength $units] / 2}]
  set outward [lsort -integer -index 0 [lrange $units 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 0 [lrange $units $half end]]
  set order {}
  foreach unit [concat $outward $back] { lappend order {*}[lindex $unit 2] }
  return $order
}

# Thread a chain from a net through the flops; return the net of the last Q
proc stitch {net flops} {
  global block
  foreach inst $flops {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
    $scan_data connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $net
    }
  }
  return $net
}

# Free the scan outputs from the constant that the RTL ties them to
# The tie net may carry a port's name, and the written netlist would then
# give that port two drivers: such a net is renamed.
foreach bit {0 1 2 3 4} {
  set bterm [$block findBTerm "scan_out\[$bit\]"]
  set net [$bterm getNet]
  $bterm disconnect
  if {$net ne "NULL" && [$net getName] eq "scan_out\[$bit\]"} {
    $net rename "scan_out_tie_$bit"
  }
}

# Four core_clk chains: lane chain i, then one band of the strip
# Each scan_in port keeps feeding u_lane0 as in the RTL, and the top's flops
# follow u_lane3's scan_out, so that the lanes' scan pins stay as synthesis
# wired them and only the scan_out ports gain a new driver.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "menard_lane"} { lappend lanes $inst }
}
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]
set first_lane [lindex $lanes 0]
set last_lane [lindex $lanes end]

set report [open $build/reports/scan_chains.txt w]
set units [lsort -integer -index 1 [scan_units [scan_flops core_clk]]]
set count [llength $units]
for {set chain 0} {$chain < 4} {incr chain} {
  set band [lrange $units [expr {$chain * $count / 4}] [expr {($chain + 1) * $count / 4 - 1}]]
  set order [serpentine $band]
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$port_net eq "NULL" || [[$first_lane findITerm "scan_in\[$chain\]"] getNet] ne $port_net} {
    error "chains: scan_in\[$chain\] does not reach [$first_lane getName]"
  }
  set lane_output [$last_lane findITerm "scan_out\[$chain\]"]
  set net [$lane_output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$last_lane getName]_scan_out_$chain"]
    $lane_output connect $net
  }
  set net [stitch $net $order]
  [$block findBTerm "scan_out\[$chain\]"] connect $net
  puts "chains: chain $chain runs through u_lane0 to u_lane3, then [llength $order] top flops"
  puts $report "chain $chain core_clk scan_in\[$chain\]"
  puts $report "  [$first_lane getName] .. [$last_lane getName]"
  foreach inst $order { puts $report "  [$inst getName]" }
}

# One hclk chain
set order [serpentine [scan_units [scan_flops hclk]]]
set input [$block findBTerm "scan_in\[4\]"]
if {[$input getNet] eq "NULL"} { $input connect [odb::dbNet_create $block "scan_in\[4\]"] }
set net [stitch [$input getNet] $order]
[$block findBTerm "scan_out\[4\]"] connect $net
puts "chains: chain 4 has [llength $order] hclk flops"
puts $report "chain 4 hclk scan_in\[4\]"
foreach inst $order { puts $report "  [$inst getName]" }
close $report

# Drop tie cells left driving nothing
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  }
  if {$loads == 0} {
    puts "chains: removing idle tie cell [$inst getName]"
    odb::dbInst_destroy $inst
  }
}
