# Lane ECO on the signed-off database

source flow/lane/libs.tcl
source flow/eco/procs.tcl

set base_build $::env(LANE_ECO_BASE)
set compare $lane_build/compare
set reports $lane_build/reports
file mkdir $reports

read_db $base_build/6_final.odb
set ::clock_tree_built 1
read_constraints constraints/menard_lane.sdc
source $platform_dir/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

# Database names escape the brackets that are not bus indexes
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc scope {name} {
  set path [file dirname $name]
  return [expr {$path eq "." ? "" : "$path/"}]
}

proc find_instance {name} {
  global block
  set inst [$block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the routed database"
  }
  return $inst
}

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_antennanp"}]
}

# Record the base
proc cell_state {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}

set cells_before {}
set placed_before 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $fill_cells} continue
  dict set cells_before [$inst getName] [cell_state $inst]
  if {![$master isBlock]} {
    incr placed_before
  }
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}
puts "eco: base has $placed_before placed cells and [dict size $nets_before] signal nets"

# Read the cones to copy
set file [open $compare/names.txt]
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq "sequential"} {
    set sequential [lindex $line 1]
  }
}
close $file
set endpoints {}
set new_cells {}
set file [open $compare/cones.txt]
foreach line [split [read $file] \n] {
  switch -- [lindex $line 0] {
    endpoint { lappend endpoints [lrange $line 1 end] }
    cell { lappend new_cells [lrange $line 1 end] }
  }
}
close $file
puts "eco: [llength $endpoints] changed inputs, [llength $new_cells] cells to copy"
if {![llength $endpoints]} {
  error "eco: the cones name no changed input"
}

# Take out the fill
# Every gap is filled again at the end.
remove_fillers

# Find the net behind a cone's leaf
# An input port is reached through its port buffer, as the base logic is.
set added {}
set tie_count 0
proc leaf_net {source load_name} {
  global block added tie_count new_nets
  lassign $source kind name pin
  switch $kind {
    net {
      return [dict get $new_nets $name]
    }
    register - macro {
      set term [[find_instance $name] findITerm $pin]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "eco: $name/$pin drives no net in the routed database"
      }
      return [$term getNet]
    }
    port {
      set net [[$block findBTerm [escaped $name]] getNet]
      set loads {}
      foreach term [$net getITerms] {
        if {![is_diode [$term getInst]]} {
          lappend loads $term
        }
      }
      if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[lindex $loads 0] getInst] findITerm X] getNet]
      }
      return $net
    }
    const {
      set master [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set port [expr {$name ? "L_HI" : "L_LO"}]
      set path [scope $load_name]
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] [escaped "${path}eco_tie_$tie_count"]]
      set net [odb::dbNet_create $block [escaped "${path}eco_tie_net_$tie_count"]]
      [$tie findITerm $port] connect $net
      lappend added $tie
      incr tie_count
      return $net
    }
  }
  error "eco: unknown leaf $source"
}

# Create the new cells and their nets
# A copied gate is named eco_ and its number in the patched netlist, in the
# scope of that netlist, so no base name is reused.
set new_nets {}
foreach cell $new_cells {
  lassign $cell eco_name master pins
  set path [scope $eco_name]
  set local [file tail $eco_name]
  regsub {^_([0-9]+)_$} $local {\1} local
  foreach pin $pins {
    set source [lindex $pin 1]
    if {[lindex $source 0] eq "net" && ![dict exists $new_nets [lindex $source 1]]} {
      dict set new_nets [lindex $source 1] [odb::dbNet_create $block [escaped "${path}eco_net_[lindex $source 1]"]]
    }
  }
  set name "${path}eco_$local"
  if {[$block findInst [escaped $name]] ne "NULL"} {
    error "eco: instance $name exists already"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [escaped $name]]
  lappend added $inst
}
foreach cell $new_cells inst [lrange $added 0 [llength $new_cells]-1] {
  foreach pin [lindex $cell 2] {
    lassign $pin pin_name source
    [$inst findITerm $pin_name] connect [leaf_net $source [plain [$inst getName]]]
  }
}

# Connect the changed inputs to their new cones
set old_nets {}
foreach endpoint $endpoints {
  lassign $endpoint kind name pin source
  if {$kind eq "port"} {
    set term [$block findBTerm [escaped $name]]
  } else {
    set term [[find_instance $name] findITerm $pin]
  }
  set old_net [$term getNet]
  if {$old_net ne "NULL"} {
    lappend old_nets [$old_net getName]
    $term disconnect
  }
  $term connect [leaf_net $source $name]
  puts "eco: $name $pin now on [[$term getNet] getName]"
}

# Remove the gates left dead
# A gate is dead once its outputs reach no pin but antenna diodes. Its inputs
# are then checked in turn.
set removed {}
proc live_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && ![is_diode [$term getInst]]} {
      incr loads
    }
  }
  return $loads
}

proc sweep {net_name} {
  global block sequential removed
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [live_loads $net]} return
  set driver NULL
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "NULL"} return
  set master [$driver getMaster]
  if {[$master isBlock] || [$master getName] in $sequential} return
  foreach term [$driver getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [live_loads [$term getNet]]} return
  }
  set inputs {}
  set outputs {}
  foreach term [$driver getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend inputs [[$term getNet] getName]
    } elseif {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend outputs [$term getNet]
    }
  }
  foreach output $outputs {
    foreach term [$output getITerms] {
      set load [$term getInst]
      if {$load ne $driver} {
        dict set removed [$load getName] [cell_state $load]
        odb::dbInst_destroy $load
      }
    }
  }
  dict set removed [$driver getName] [cell_state $driver]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    odb::dbNet_destroy $output
  }
  foreach input [lsort -unique $inputs] {
    sweep $input
  }
}
foreach name $old_nets {
  sweep $name
}
puts "eco: [llength $added] cells added, [dict size $removed] dead cells removed"
foreach name [dict keys $removed] {
  puts "eco: removed [plain $name] ([lindex [dict get $removed $name] 3])"
}

# Place the new cells where their wires are shortest
# Each new cell is moved, pass after pass, to the middle of its drivers and
# loads, which pulls a cone in between the registers it joins.
proc neighbours {inst} {
  set found {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [is_diode $neighbour]} continue
      if {([$term isInputSignal] && [$other isOutputSignal]) || ([$term isOutputSignal] && [$other isInputSignal])} {
        lappend found $neighbour
      }
    }
  }
  return $found
}
set fixed_x {}
set fixed_y {}
foreach inst $added {
  set links($inst) [neighbours $inst]
  foreach neighbour $links($inst) {
    if {$neighbour ni $added} {
      lassign [$neighbour getLocation] x y
      lappend fixed_x $x
      lappend fixed_y $y
    }
  }
}
if {![llength $fixed_x]} {
  error "eco: the new cells connect to no placed cell"
}
foreach inst $added {
  set position($inst) [list [expr {[tcl::mathop::+ {*}$fixed_x] / double([llength $fixed_x])}] \
    [expr {[tcl::mathop::+ {*}$fixed_y] / double([llength $fixed_y])}]]
}
for {set pass 0} {$pass < 50} {incr pass} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach neighbour $links($inst) {
      if {$neighbour in $added} {
        lassign $position($neighbour) x y
      } else {
        lassign [$neighbour getLocation] x y
      }
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs]} {
      set position($inst) [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
    }
  }
}
foreach inst $added {
  lassign $position($inst) x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}
global_connect
legalize $added

# Time the patched lane on the base parasitics
# Unchanged nets keep the base lane's extracted parasitics, scaled to each
# corner as sign-off scales them. New nets, and nets whose pins the patch or
# the repairs change, fall back to the placement estimate.
proc report_session {stage} {
  global reports
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "eco: %s setup %.3f ns, hold %.3f ns" $stage [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set report $reports/eco_[string map {{ } _ , {}} $stage].rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
  report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
  foreach endpoint $::eco_endpoints {
    report_checks -to $endpoint -path_delay min_max -digits 3 -fields {slew cap fanout} >> $report
  }
}
set eco_endpoints {}
foreach endpoint $endpoints {
  lassign $endpoint kind name pin
  lappend eco_endpoints [expr {$kind eq "port" ? [get_ports $name] : [get_pins $name/$pin]}]
}
sta::set_recovery_removal_checks_enabled 1
estimate_parasitics -placement
foreach corner $lane_corners {
  read_spef -corner $corner $lane_build/base_$corner.spef
}
report_session "patched, before repair"

# Repair slew, load, setup and hold
# The base is signed off, so without slew and load margins the repairs touch
# only what the patch broke. The small timing margins cover the estimated
# nets.
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.03
report_session "patched, after repair"

# Legalize the cells that the patch and the repairs changed
proc changed_cells {} {
  global block cells_before
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
      dict set changed $name $inst
    }
  }
  return $changed
}
set changed [changed_cells]
legalize [dict values $changed]
set changed [changed_cells]
foreach name [dict keys $changed] {
  if {[dict exists $cells_before $name]} {
    puts "eco: changed [plain $name] [dict get $cells_before $name] -> [cell_state [dict get $changed $name]]"
  }
}

# Put a diode beside each driven SRAM input
# The stricter antenna reading of run A1 found read-address gates of the
# greater-than-one table over the ratio, because their nets join the driver
# only above Metal4. Clock pins and tied pins are left out.
proc add_diode {name term} {
  global block diode_master
  set diode [odb::dbInst_create $block $diode_master $name]
  $diode setLocation {*}[diode_spot $term]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$term getNet]
  return $diode
}
set sram_diodes {}
set sram_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driven 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && ![string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set driven 1
      }
    }
    if {!$driven} continue

    # Skip an input that the base lane's routing stage gave its diode
    set guarded 0
    foreach other [$net getITerms] {
      if {[string match sram_diode_* [[$other getInst] getName]]} {
        set guarded 1
      }
    }
    if {$guarded} continue
    lappend sram_diodes [add_diode eco_sram_diode_[llength $sram_diodes] $term]
    dict set sram_nets [$net getName] 1
  }
}
global_connect
legalize $sram_diodes
set farthest 0
foreach diode $sram_diodes {
  foreach term [[[$diode findITerm A] getNet] getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} {
      set box [$term getBBox]
      lassign [$diode getLocation] x y
      set distance [expr {(abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)) / 1000.0}]
      set farthest [expr {max($farthest, $distance)}]
    }
  }
}
puts [format "eco: %d diodes at SRAM inputs, farthest %.1f um from its pin" [llength $sram_diodes] $farthest]
set changed [changed_cells]

# Stop before routing when the edits are over the budget
# The edit list after routing judges the final count, diodes included.
set removed_count 0
dict for {name state} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_count
  }
}
set budget [expr {int(0.03 * $placed_before)}]
set change_count [expr {[dict size $changed] + $removed_count}]
puts "eco: $change_count cells added, removed or changed before routing, budget $budget"
if {$change_count > $budget} {
  error "eco: $change_count cells added, removed or changed, over the budget of $budget"
}

# Find the nets to reroute
# A net is rerouted when its pins changed or one of its cells changed. Each
# goes into the routed list with its reason.
set routed_reasons {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
  set name [$net getName]
  set reason {}
  if {![dict exists $nets_before $name]} {
    set reason "new net"
  } elseif {[dict exists $sram_nets $name]} {
    set reason "diode at an SRAM input"
  } elseif {[dict get $nets_before $name] ne [net_pins $net]} {
    set reason "pins changed"
  } else {
    foreach term [$net getITerms] {
      if {[dict exists $changed [[$term getInst] getName]]} {
        set reason "cell [plain [[$term getInst] getName]] changed"
      }
    }
  }
  if {$reason ne {}} {
    dict set routed_reasons $name $reason
  }
}
puts "eco: [dict size $changed] cells changed, [dict size $routed_reasons] nets to route"

# Write the patched lane and the nets to route
# The routing stage routes these nets with every other net's wires held.
write_net_list $reports/eco_nets.txt $routed_reasons
write_db $lane_build/eco_patched.odb
puts "eco: wrote $lane_build/eco_patched.odb"
