# Lane clock tree

source [file dirname [info script]]/libs.tcl

read_db $lane_build/3_place.odb
read_constraints constraints/menard_lane.sdc
source $platform_dir/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the tree
# The tree builder would balance them against the flops. They are hung on the
# root side after the tree instead, so that each SRAM is clocked ahead of the
# flops that feed it, which its input hold of up to 1.05 ns needs.
set clock_net [[$block findBTerm core_clk] getNet]
set sram_clock_pins {}
foreach term [$clock_net getITerms] {
  if {[[[$term getInst] getMaster] isBlock]} {
    lappend sram_clock_pins $term
  }
}
foreach term $sram_clock_pins {
  $term disconnect
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off core_clk"

# Build the tree
# The Liberty fanout limit of 8 holds on clock nets too, so the leaf clusters
# stay at 8 sinks.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -repair_clock_nets
report_cts

# Legalize
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/menard_lane.sdc

# Find the register latencies
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
proc slow_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [dict get $times core_clk slow]
}
proc distance {x0 y0 x1 y1} {
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# Hang the SRAM clocks on the tree
# Each SRAM gets its own buffer beside its clock pins, fed from the tree net
# whose arrival leads the flops within 150 um of it by sram_lead plus the
# buffer. That net must lie within 250 um and have room under the fanout
# limit of 8.
set sram_lead 0.5e-9
set buffer_delay 0.15e-9
set tree_nets {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] && ![string match *delaybuf* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] > 7} continue
  lassign [$inst getLocation] x y
  lappend tree_nets [list $net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [slow_arrival [sta::find_pin "[$inst getName]/X"]]]
}
set srams {}
foreach term $sram_clock_pins {
  dict lappend srams [$term getInst] $term
}
set index 0
dict for {sram terms} $srams {
  set box [[lindex $terms 0] getBBox]
  set pin_x [expr {[$box xMin] / double($dbu)}]
  set pin_y [expr {[$box yMin] / double($dbu)}]
  set nearby {}
  dict for {pin corners} $latencies {
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [$inst getLocation] x y
    if {[distance $pin_x $pin_y [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] < 150} {
      lappend nearby [dict get $corners slow]
    }
  }
  set neighbours [expr {[tcl::mathop::+ {*}$nearby] / [llength $nearby]}]
  set target [expr {$neighbours - $sram_lead - $buffer_delay}]
  set best {}
  foreach candidate $tree_nets {
    lassign $candidate net x y arrival
    if {[distance $pin_x $pin_y $x $y] > 250} continue
    set error [expr {abs($arrival - $target)}]
    if {$best eq {} || $error < [lindex $best 0]} {
      set best [list $error $net $arrival]
    }
  }
  if {$best eq {}} {
    error "cts: no tree net near [$sram getName]"
  }
  lassign $best error net arrival
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] sram_clock_buffer_$index]
  set buffer_y [expr {$pin_y + ($pin_y < 200 ? 15 : -15)}]
  $buffer setLocation [expr {round($pin_x * $dbu)}] [expr {round($buffer_y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block sram_clock_$index]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  foreach term $terms {
    $term connect $branch
  }
  puts [format "cts: %s on %s (%.3f ns), neighbours at %.3f ns from %d flops" [$sram getName] [$net getName] \
    [expr {$arrival * 1e9}] [expr {$neighbours * 1e9}] [llength $nearby]]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# Report the SRAM clock lead
report_worst_slack -max
foreach term $sram_clock_pins {
  set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
  puts [format "cts: %s clocked at %.3f ns" $name [expr {[slow_arrival [sta::find_pin $name]] * 1e9}]]
}

# Repair setup, then hold at both corners
# The margin covers the spread between the flow's placement parasitics and
# the extracted ones read at sign-off.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report
check_constraints cts
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $lane_build/reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $lane_build/reports/4_cts_hold.rpt
report_design_area

write_db $lane_build/4_cts.odb
