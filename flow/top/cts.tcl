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
# Only nets reached from the clock port through buffers count: a net behind a
# clock gate carries a gated clock, and nothing else may be hung on it.
proc slow_arrival {pin} {
  return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk slow]
}
proc collect_tree_nets {} {
  global block dbu tree_nets
  sta::worst_slack_cmd max
  set tree_nets {}
  set queue [list [[$block findBTerm core_clk] getNet]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      # The buffers added here feed one pin each, and a buffer hung on its
      # own branch would close a loop
      if {[regexp {^(early_clock_|port_clock_)} [$inst getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL"} continue
      lappend queue $output
      lassign [$inst getLocation] x y
      lappend tree_nets [list $output [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [slow_arrival [sta::find_pin "[$inst getName]/X"]]]
    }
  }
}

proc mean_arrival {flops} {
  set sum 0
  foreach inst $flops { set sum [expr {$sum + [slow_arrival [sta::find_pin "[$inst getName]/CLK"]]}] }
  return [expr {$sum / [llength $flops]}]
}

# Drop clock buffers left driving nothing, back up the tree
proc drop_idle_clock_buffers {} {
  global block
  set dropped 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm X] getNet]
      if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} continue
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
      set input [[$inst findITerm A] getNet]
      if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr dropped
      set again 1
    }
  }
  return $dropped
}
collect_tree_nets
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

# Split clock nets over the fanout limit
# Liberty's limit of 8 holds on clock nets, and the tree builder gave the hclk
# root 16 loads (run T16). Such a net's loads are split by place into groups
# of eight, each behind a buffer of its own.
set clock_splits 0
proc split_clock_loads {inst count} {
  global dbu
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lassign [[$term getInst] getLocation] x y
      lappend loads [list $x $y $term]
    }
  }
  set loads [lsort -integer -index 0 $loads]
  set size [expr {([llength $loads] + $count - 1) / $count}]
  for {set group 0} {$group < $count} {incr group} {
    set part [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    if {![llength $part]} continue
    set x 0
    set y 0
    foreach load $part { set x [expr {$x + [lindex $load 0]}]; set y [expr {$y + [lindex $load 1]}] }
    set name "clock_split_[incr ::clock_splits]"
    set buffer [add_clock_buffer sg13g2_buf_8 $name [expr {$x / [llength $part] / double($dbu)}] \
      [expr {$y / [llength $part] / double($dbu)}] $net]
    foreach load $part {
      set term [lindex $load 2]
      $term disconnect
      $term connect [[$buffer findITerm X] getNet]
    }
  }
  return [llength $loads]
}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads <= 8} continue
  set count [expr {($loads + 7) / 8}]
  split_clock_loads $inst $count
  puts "cts: [$net getName] had $loads loads, now $count buffers"
}
detailed_placement

# Size the clock buffers for the edge at their sinks
# Sign-off allows 150 ps of slew at each clock pin at the typical corner, and
# the routed top of run T16 had up to 305 ps behind its leaf buffers (buf_4
# with eight flops). The slow corner's edges are about 1.4 times the typical
# ones there, so a buffer whose sinks see more than 0.18 ns at the slow corner
# is taken a size up, until none is or the largest is reached. This comes
# before the lanes, banks and port registers are hung on the tree, since it
# moves arrivals, and once more after them. Splitting the loads of the
# largest buffers as well, in a trial of run T20, added levels and spread the
# top flops from 3.5 to 5.4 ns.
proc size_clock_buffers {} {
  global block
  set limit 0.18e-9
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    set resized 0
    foreach inst [$block getInsts] {
      set size [lsearch $sizes [[$inst getMaster] getName]]
      if {$size < 0 || $size == [llength $sizes] - 1} continue
      set net [[$inst findITerm X] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      set worst 0
      foreach term [$net getITerms] {
        if {$term eq [$inst findITerm X]} continue
        set pin [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
        if {$pin eq ""} continue
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$worst * 1e-9 > $limit} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
        incr resized
      }
    }
    puts "cts: pass $pass took $resized clock buffers a size up"
    if {!$resized} break
  }
  detailed_placement
  estimate_parasitics -placement
}
size_clock_buffers
report_clock_arrivals 4_cts_sized
collect_tree_nets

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
set lanes_fed {}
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
    set feed $net
    set first {}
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
      if {$first eq {}} { set first $repeater }
      set net [[$repeater findITerm X] getNet]
    }
    set buffer [add_clock_buffer sg13g2_buf_8 early_clock_buffer_$index $pin_x $buffer_y $net]
    if {$first eq {}} { set first $buffer }
    dict set lanes_fed $name [list $first $arrival $goal $net_x $net_y]
    puts [format "cts: %s fed through %d repeaters, goal %.3f ns against %d flops" $name $steps \
      [expr {$goal * 1e9}] [llength $nearby]]
  }
  $term connect [[$buffer findITerm X] getNet]
  incr index
}
estimate_parasitics -placement
sta::worst_slack_cmd max
# A lane's feed is chosen again in the same way, near the first, once its
# repeaters' delay is measured.
dict for {name entry} $lanes_fed {
  lassign $entry first arrival goal net_x net_y
  set delay [expr {[slow_arrival [sta::find_pin $name]] - [slow_arrival [sta::find_pin "[$first getName]/A"]]}]
  lassign [pick_net $net_x $net_y 400 [expr {$goal - $delay}]] net arrival
  [$first findITerm A] disconnect
  [$first findITerm A] connect $net
  puts [format "cts: %s on %s at %.3f ns, repeaters %.3f ns, goal %.3f ns" $name [$net getName] \
    [expr {$arrival * 1e9}] [expr {$delay * 1e9}] [expr {$goal * 1e9}]]
}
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

# Give the port registers a tree of their own at the mean arrival
# Sign-off holds the registers on port paths to within 0.5 ns of the mean
# clock arrival, from which the port budgets count. All 171 lie in the drain
# between the banks, where the tree came late: in the routed top of run T16
# they reached 0.68 ns after the mean, and with the fitted wire capacitance
# 0.4 to 0.9 ns after it. They are taken off the tree and given a small one of
# their own (four columns, eight registers a leaf), whose root is hung on the
# tree so that they arrive at the mean of all top flops.
proc port_registers {} {
  global block
  set found {}
  # Forward from out_ready through logic to the registers it loads
  set queue [list [[$block findBTerm out_ready] getNet]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master]} {
        dict set found $inst 1
      } elseif {![[$inst getMaster] isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      }
    }
  }
  # Back from the data outputs through logic to the registers that drive them
  set queue {}
  foreach term [$block getBTerms] {
    if {[regexp {^out_data\[|^out_valid$} [$term getName]] && [$term getNet] ne "NULL"} { lappend queue [$term getNet] }
  }
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master]} {
        dict set found $inst 1
      } elseif {![[$inst getMaster] isBlock]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
        }
      }
    }
  }
  return [dict keys $found]
}
proc centroid {insts} {
  global dbu
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  return [list [expr {$x / [llength $insts] / double($dbu)}] [expr {$y / [llength $insts] / double($dbu)}]]
}
set ports {}
foreach inst [port_registers] {
  lassign [$inst getLocation] x y
  lappend ports [list $x $y $inst]
}
set ports [lsort -integer -index 0 $ports]
set port_count [llength $ports]
lassign [centroid [lmap entry $ports {lindex $entry 2}]] root_x root_y
set root [add_clock_buffer sg13g2_buf_16 port_clock_root $root_x $root_y [[$block findBTerm core_clk] getNet]]
set root_net [[$root findITerm X] getNet]
set columns 4
set leaf_index 0
for {set column 0} {$column < $columns} {incr column} {
  set part [lrange $ports [expr {$column * $port_count / $columns}] [expr {($column + 1) * $port_count / $columns - 1}]]
  set part [lsort -integer -index 1 $part]
  lassign [centroid [lmap entry $part {lindex $entry 2}]] x y
  set column_buffer [add_clock_buffer sg13g2_buf_16 port_clock_column_$column $x $y $root_net]
  set column_net [[$column_buffer findITerm X] getNet]
  for {set first 0} {$first < [llength $part]} {incr first 8} {
    set insts [lmap entry [lrange $part $first [expr {$first + 7}]] {lindex $entry 2}]
    lassign [centroid $insts] x y
    set leaf [add_clock_buffer sg13g2_buf_8 port_clock_leaf_$leaf_index $x $y $column_net]
    foreach inst $insts {
      set term [$inst findITerm CLK]
      $term disconnect
      $term connect [[$leaf findITerm X] getNet]
    }
    incr leaf_index
  }
}
puts "cts: $port_count port registers on their own tree: 1 root, $columns columns, $leaf_index leaves"
puts "cts: [drop_idle_clock_buffers] idle clock buffers dropped"
detailed_placement
estimate_parasitics -placement
collect_tree_nets
# The root hangs at the mean less the small tree's own delay, measured once
# from a temporary feed and once more on its place
set port_insts [lmap entry $ports {lindex $entry 2}]
set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
set flop_mean 0
set others 0
dict for {pin corners} $registers {
  if {[sta::sta_to_db_inst [$pin instance]] in $port_insts} continue
  set flop_mean [expr {$flop_mean + [dict get $corners slow]}]
  incr others
}
set flop_mean [expr {$flop_mean / $others}]
for {set pass 1} {$pass <= 2} {incr pass} {
  sta::worst_slack_cmd max
  set tree_delay [expr {[mean_arrival $port_insts] - [slow_arrival [sta::find_pin "[$root getName]/A"]]}]
  lassign [pick_net $root_x $root_y 600 [expr {$flop_mean - $tree_delay}]] net arrival
  [$root findITerm A] disconnect
  [$root findITerm A] connect $net
  estimate_parasitics -placement
  puts [format "cts: port tree on %s at %.3f ns, its own delay %.3f ns, mean of the other flops %.3f ns" \
    [$net getName] [expr {$arrival * 1e9}] [expr {$tree_delay * 1e9}] [expr {$flop_mean * 1e9}]]
}
puts "cts: [drop_idle_clock_buffers] idle clock buffers dropped"
sta::worst_slack_cmd max
set worst 0
foreach inst $port_insts {
  set worst [expr {max($worst, abs([slow_arrival [sta::find_pin "[$inst getName]/CLK"]] - $flop_mean))}]
}
puts [format "cts: port registers within %.3f ns of the mean %.3f ns" [expr {$worst * 1e9}] [expr {$flop_mean * 1e9}]]

size_clock_buffers
detailed_placement
estimate_parasitics -placement
report_clock_arrivals 4_cts_balanced

# Keep repairs off the pixel port buffers and their nets
keep_pixel_ports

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
