# Top clock tree

source flow/top/libs.tcl
read_db $build/3_place.odb
read_sdc $::env(TOP_SDC)
set_wire_parasitics
set_top_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Release the placement regions
# They only steer global placement. Tree and repair buffers join no region,
# and the legalizer would push them out of the west end and the drain.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# Take the lane and bank clock pins off core_clk
# The tree is built for the top's own flops alone. Each lane and bank pin is
# then hung on a tree net that leads the flops around it: a lane by its own
# insertion delay, so that its flops and the top's are clocked together, and
# a bank by bank_lead, since its input hold at the slow corner is up to 0.96 ns.
set clock_net [[$block findBTerm core_clk] getNet]
set early_pins {}
foreach term [$clock_net getITerms] {
  if {[[[$term getInst] getMaster] isBlock]} {
    lappend early_pins $term
  }
}
foreach term $early_pins {
  $term disconnect
}
puts "cts: [llength $early_pins] lane and bank clock pins taken off core_clk"

# Build the trees
# The Liberty fanout limit of 8 holds on clock nets too. The root nets get no
# wide rule, since the strip above the west bank is the tightest place to
# route and several of them pass there.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_4 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -repair_clock_nets -apply_ndr none
report_cts
detailed_placement

# Time with the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# Collect the core_clk tree nets
proc slow_arrival {pin} {
  return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk slow]
}
sta::worst_slack_cmd max
set tree_nets {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  set pin [sta::find_pin "[$inst getName]/X"]
  if {![sta::is_clock $pin]} continue
  if {![dict exists [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk]} continue
  lassign [$inst getLocation] x y
  lappend tree_nets [list $net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [slow_arrival $pin]]
}
puts "cts: [llength $tree_nets] core_clk tree nets"

# Find the tree net nearest a target arrival that has a free load
# A feed that must first cross the strip is charged its repeaters' delay.
set repeater_spacing 800.0
set repeater_delay 0.25e-9
proc pick_net {x y radius target {charge_wire 0}} {
  global tree_nets repeater_spacing repeater_delay
  set best {}
  foreach candidate $tree_nets {
    lassign $candidate net net_x net_y arrival
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance > $radius || [llength [$net getITerms]] > 8} continue
    if {$charge_wire} {
      set arrival [expr {$arrival + floor($distance / $repeater_spacing) * $repeater_delay}]
    }
    set miss [expr {abs($arrival - $target)}]
    if {$best eq {} || $miss < [lindex $best 0]} {
      set best [list $miss $net $arrival $net_x $net_y]
    }
  }
  if {$best eq {}} {
    error "cts: no tree net within $radius um of ($x, $y)"
  }
  return [lrange $best 1 end]
}

# Place a clock buffer and give it a new output net
proc add_clock_buffer {master name x y input} {
  global block dbu
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  return $buffer
}

# Hang the lane and bank clock pins on the tree
# Each pin gets its own buffer beside it. A bank's buffer is fed from the tree
# net within 400 um whose arrival leads the flops within 300 um of the bank pin
# by bank_lead plus the buffer's delay, which is guessed first, then measured,
# and the feed chosen again. A lane must lead all top flops by the insertion
# delay of its latest flops, and the tree near lanes 0 and 3 is too late for
# that, so a lane is fed from anywhere on the tree through a chain of
# repeaters. Leading by the midway delay left the lanes' pix_valid flops, the
# latest in a lane, 0.1 to 0.2 ns short of hold against the 0 ns port budget.
set bank_lead 0.5e-9
set lane_lead [lane_insertion_delay slow latest]
set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
set early {}
set index 0
foreach term $early_pins {
  set inst [$term getInst]
  set name "[$inst getName]/[[$term getMTerm] getName]"
  set is_bank [expr {[[$inst getMaster] getName] eq $buffer_sram}]
  set box [$term getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {[$box yMin] <= [[$inst getBBox] yMin]} {
    set pin_y [expr {[$box yMin] / double($dbu)}]
    set buffer_y [expr {$pin_y - 8}]
  } else {
    set pin_y [expr {[$box yMax] / double($dbu)}]
    set buffer_y [expr {$pin_y + 8}]
  }
  set nearby {}
  dict for {pin corners} $registers {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    if {!$is_bank || abs($x / double($dbu) - $pin_x) + abs($y / double($dbu) - $pin_y) < 300} {
      lappend nearby [dict get $corners slow]
    }
  }
  if {![llength $nearby]} {
    error "cts: no flops near $name"
  }
  set neighbours [expr {[tcl::mathop::+ {*}$nearby] / [llength $nearby]}]
  if {$is_bank} {
    set goal [expr {$neighbours - $bank_lead}]
    lassign [pick_net $pin_x $pin_y 400 [expr {$goal - 0.15e-9}]] net arrival
    set buffer [add_clock_buffer sg13g2_buf_8 early_clock_buffer_$index $pin_x $buffer_y $net]
    dict set early $name [list $buffer $net $arrival $goal $pin_x $pin_y [llength $nearby]]
  } else {
    set goal [expr {$neighbours - $lane_lead}]
    lassign [pick_net $pin_x $pin_y 1e6 [expr {$goal - 0.15e-9}] 1] net arrival net_x net_y
    set steps [expr {int(floor((abs($net_x - $pin_x) + abs($buffer_y - $net_y)) / $repeater_spacing))}]
    for {set step 1} {$step <= $steps} {incr step} {
      set along [expr {$step * $repeater_spacing}]
      set run [expr {abs($pin_x - $net_x)}]
      if {$along <= $run} {
        set x [expr {$net_x + ($pin_x > $net_x ? $along : -$along)}]
        set y $net_y
      } else {
        set x $pin_x
        set y [expr {$net_y + ($buffer_y > $net_y ? $along - $run : $run - $along)}]
      }
      set repeater [add_clock_buffer sg13g2_buf_16 early_clock_repeater_${index}_$step $x $y $net]
      set net [[$repeater findITerm X] getNet]
    }
    set buffer [add_clock_buffer sg13g2_buf_8 early_clock_buffer_$index $pin_x $buffer_y $net]
    puts [format "cts: %s fed through %d repeaters, goal %.3f ns against %d flops" $name $steps \
      [expr {$goal * 1e9}] [llength $nearby]]
  }
  $term connect [[$buffer findITerm X] getNet]
  incr index
}
estimate_parasitics -placement
sta::worst_slack_cmd max
dict for {name entry} $early {
  lassign $entry buffer net arrival goal pin_x pin_y flops
  set delay [expr {[slow_arrival [sta::find_pin $name]] - $arrival}]
  lassign [pick_net $pin_x $pin_y 400 [expr {$goal - $delay}]] net arrival
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  puts [format "cts: %s on %s at %.3f ns, buffer %.3f ns, goal %.3f ns against %d flops" $name [$net getName] \
    [expr {$arrival * 1e9}] [expr {$delay * 1e9}] [expr {$goal * 1e9}] $flops]
}
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_arrivals 4_cts_tree

# Keep repairs off the pixel nets
# Rows exist only in the strip, 530 um south of these pins, and hold repair
# had strung each pixel net down through its lane to a buffer there.
set_dont_touch [get_nets {pix_data[*] pix_valid[*] pix_ready[*]}]

# Repair setup, then hold at both corners
# The hold margin covers the spread between placement parasitics and the
# extracted ones read at sign-off.
repair_design
repair_timing -setup -setup_margin 0.0 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_clock_arrivals 4_cts
report_clock_skew
report_stage 4_cts

write_db $build/4_cts.odb
puts "cts: wrote $build/4_cts.odb"
