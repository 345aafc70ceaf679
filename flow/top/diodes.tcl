# Diodes at the buffer banks' pins

source flow/top/libs.tcl
source flow/eco/procs.tcl
set input $::env(TOP_DIODES_INPUT)
set output $::env(TOP_DIODES_OUTPUT)
set reports $build/reports
read_db $build/$input.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_wire_parasitics
set_top_dont_use
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_antennanp"}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc distance_um {inst term} {
  set box [$term getBBox]
  lassign [$inst getLocation] x y
  return [expr {(abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - [$box yMax])) / 1000.0}]
}

# Record the start
proc cell_state {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

# Start the global router on the routed top
# Its incremental mode then routes only the nets that the diodes change,
# and the detailed router joins each new diode to its net's wires, as in
# trial A3. The top's own repair rounds route the same way.
set_global_routing_layer_adjustment Metal2 0.5
global_route -allow_congestion -congestion_iterations 50
global_route -start_incremental

# Find the banks and their driven inputs
# Clock pins and tied pins are left out, as in the lane.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $buffer_sram} {
    lappend banks $inst
  }
}
if {[llength $banks] != 2} {
  error "diodes: found [llength $banks] buffer banks, not 2"
}
set inputs {}
foreach bank $banks {
  foreach term [$bank getITerms] {
    set net [$term getNet]
    if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && ![string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        lappend inputs $term
        break
      }
    }
  }
}
puts "diodes: [llength $inputs] driven bank inputs"

# Find the inputs without a diode beside them
set unguarded {}
foreach term $inputs {
  set near 0
  foreach other [[$term getNet] getITerms] {
    set inst [$other getInst]
    if {[is_diode $inst] && [distance_um $inst $term] <= 20.0} {
      set near 1
    }
  }
  if {!$near} {
    lappend unguarded $term
  }
}
puts "diodes: [llength $unguarded] bank inputs without a diode within 20 um"

# Open the banks' clearance for the diodes
# The placement blockage over each bank's pin edge keeps the first 15 um free
# of cells, which held the diodes of trial A3 18 to 67 um from the pins, too
# far to help. It is taken away and not laid again: only the diodes move
# here, and check_placement refuses a cell under a blockage.
# A top whose own flow put these diodes in has no clearance left.
set clearances {}
foreach blockage [expr {[llength $unguarded] ? [$block getBlockages] : {}}] {
  set box [$blockage getBBox]
  foreach bank $banks {
    set edge [$bank getBBox]
    if {[$box yMin] == [$edge yMax] && [$box xMin] == [$edge xMin] && [$box xMax] == [$edge xMax]} {
      lappend clearances [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbBlockage_destroy $blockage
      break
    }
  }
}
if {[llength $unguarded] && [llength $clearances] != 2} {
  error "diodes: found [llength $clearances] bank clearances, not 2"
}

# Put a diode at each input
# A diode on the net more than 20 um from the pin, such as a repair diode
# that was put at the bank's origin, is moved to the pin and serves it. A
# diode within 20 um of another gate on the net stays with that gate.
set added {}
set moved {}
foreach term $unguarded {
  set net [$term getNet]
  set far {}
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {![is_diode $inst] || $inst in $moved} continue
    set serving 0
    foreach gate [$net getITerms] {
      if {[$gate isInputSignal] && ![is_diode [$gate getInst]] && $gate ne $term && [distance_um $inst $gate] <= 20.0} {
        set serving 1
      }
    }
    if {!$serving} {
      lappend far $inst
    }
  }
  set pin "[plain [[$term getInst] getName]]/[[$term getMTerm] getName]"
  if {[llength $far]} {
    set diode [lindex $far 0]
    puts [format "diodes: moved %s from %.1f um to %s" [$diode getName] [distance_um $diode $term] $pin]
    $diode setLocation {*}[diode_spot $term]
    $diode setPlacementStatus PLACED
    lappend moved $diode
  } else {
    set diode [odb::dbInst_create $block $diode_master bank_diode_${output}_[llength $added]]
    $diode setLocation {*}[diode_spot $term]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend added $diode
  }
}

# Put a diode beside each gate that is near the limit without its diodes
# The pins come from flow/top/antenna_margin.tcl, in a session of its own.
set file [open $::env(TOP_MARGIN_PINS)]
set margin_pins [lsearch -all -inline -not -exact [split [read $file] \n] {}]
close $file
set margin_diodes {}
foreach pin $margin_pins {
  if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
    error "diodes: cannot split pin name $pin"
  }
  set inst [$block findInst [plain $inst_name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $inst_name]
  }
  if {$inst eq "NULL" || [$inst findITerm $term_name] eq "NULL"} {
    error "diodes: no pin $pin"
  }
  set term [$inst findITerm $term_name]
  set diode [odb::dbInst_create $block $diode_master margin_diode_${output}_[llength $margin_diodes]]
  $diode setLocation {*}[diode_spot $term]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$term getNet]
  lappend margin_diodes $diode
}
puts "diodes: [llength $margin_diodes] beside gates near the limit without their diodes"
global_connect
legalize [concat $added $moved $margin_diodes]

# Report how far each diode stands from its pin
set farthest 0
foreach diode [concat $added $moved] {
  foreach term [[[$diode findITerm A] getNet] getITerms] {
    if {[$term getInst] in $banks} {
      set farthest [expr {max($farthest, [distance_um $diode $term])}]
    }
  }
}
puts [format "diodes: %d added, %d moved, farthest %.1f um from its pin" [llength $added] [llength $moved] $farthest]

# Lay each moved diode's net anew
# Its wires still run to the diode's old place. The incremental global
# route follows only changes made after it started, so the net is made
# again with its name and pins.
foreach name [lmap diode $moved {[[$diode findITerm A] getNet] getName}] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set copy [odb::dbNet_create $block "${name}_remade"]
  $copy setSigType [$net getSigType]
  foreach term [$net getITerms] {
    $term disconnect
    $term connect $copy
  }
  odb::dbNet_destroy $net
  $copy rename $name
}

# Route the diodes' nets
proc route_diodes {round} {
  global reports output
  global_route -end_incremental -allow_congestion -verbose
  set report $reports/${output}_drc.rpt
  file delete -force $report
  detailed_route -output_drc $report -droute_end_iter 20 -verbose 1
  set violations [llength [router_violations $report]]
  puts "diodes: round $round, $violations router violations"
  return $violations
}
set violations [route_diodes 0]

# Put a diode beside each gate pin over the antenna ratio and route again
set round_diodes 0
for {set round 1} {$round <= 3 && !$violations} {incr round} {
  set pins [antenna_pins $reports/${output}_antenna_round$round.rpt]
  puts "diodes: antenna round $round, [llength $pins] gate pins over the ratio"
  if {![llength $pins]} break
  global_route -start_incremental
  set diodes {}
  foreach pin $pins {
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
      error "diodes: cannot split pin name $pin"
    }
    set inst [$block findInst [plain $inst_name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $inst_name]
    }
    if {$inst eq "NULL"} {
      error "diodes: no instance $inst_name"
    }
    set term [$inst findITerm $term_name]
    set diode [odb::dbInst_create $block $diode_master antenna_diode_${output}_$round_diodes]
    $diode setLocation {*}[diode_spot $term]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$term getNet]
    lappend diodes $diode
    incr round_diodes
  }
  global_connect
  legalize $diodes
  set violations [route_diodes $round]
}

# Check the cells that moved
# Only the diodes may move or be added.
set stray {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] ne [cell_state $inst] && $inst ni $moved} {
    lappend stray [plain $name]
  }
}
if {[llength $stray]} {
  error "diodes: [llength $stray] cells other than the diodes moved, first [lindex $stray 0]"
}

# Write the report and the database
set antenna_nets [check_antennas -report_file $reports/${output}_antenna.rpt]
set file [open $reports/${output}.txt w]
puts $file "bank inputs [llength $inputs]"
puts $file "diodes added [llength $added]"
puts $file "diodes moved [llength $moved]"
puts $file "diodes beside gates near the limit [llength $margin_diodes]"
puts $file "antenna round diodes $round_diodes"
puts $file [format "farthest diode %.1f um" $farthest]
puts $file "router violations $violations"
puts $file "antenna nets $antenna_nets"
puts $file ""
puts $file "Moved cells as the frozen check names them"
foreach diode $moved {
  puts $file "  [plain [$diode getName]]"
}
close $file
set file [open $reports/${output}_violations.txt w]
puts $file "router violations $violations"
puts $file "antenna nets $antenna_nets"
close $file
puts "diodes: $violations router violations, $antenna_nets antenna nets, $round_diodes diodes in antenna rounds"
if {$violations || $antenna_nets} {
  error "diodes: the routed top is not clean"
}
write_db $build/$output.odb
puts "diodes: wrote $build/$output.odb"
