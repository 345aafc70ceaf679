# Lane ECO edit list

set start_db $::env(LANE_ECO_START)
set final_db $::env(LANE_ECO_DB)
set report_file $::env(LANE_ECO_REPORT)
set routed_file $::env(LANE_ECO_ROUTED)
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Read both databases
set start_database [odb::dbDatabase_create]
odb::read_db $start_database $start_db
set start_block [[$start_database getChip] getBlock]
read_db $final_db
set final_block [ord::get_db_block]
set dbu [$final_block getDbUnitsPerMicron]

source flow/eco/procs.tcl

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Record cells, fill, wiring and pins of a block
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

proc wire_state {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set data {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return $data
}

proc block_state {block} {
  global fill_cells
  set cells {}
  set fill {}
  set placed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set state [list {*}[$inst getLocation] [$inst getOrient] [$master getName]]
    if {[$master getName] in $fill_cells} {
      dict set fill [$inst getName] $state
    } else {
      dict set cells [$inst getName] $state
      if {![$master isBlock]} {
        incr placed
      }
    }
  }
  set wires {}
  set pins {}
  set clocks {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set wires [$net getName] [wire_state $net]
      dict set pins [$net getName] [net_pins $net]
      if {[$net getSigType] eq "CLOCK"} {
        dict set clocks [$net getName] [wire_shapes [$net getWire]]
      }
    }
  }
  return [list $cells $fill $wires $pins $placed $clocks]
}

lassign [block_state $start_block] cells_before fill_before wires_before pins_before placed_before clocks_before
lassign [block_state $final_block] cells_after fill_after wires_after pins_after placed_after clocks_after

# Compare cells
set edits {added {} removed {} resized {} moved {}}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    dict lappend edits added [list $name {*}$state]
    continue
  }
  set before [dict get $cells_before $name]
  if {[lindex $before 3] ne [lindex $state 3]} {
    dict lappend edits resized [list $name [lindex $before 3] [lindex $state 3]]
  }
  if {[lrange $before 0 2] ne [lrange $state 0 2]} {
    dict lappend edits moved [list $name {*}[lrange $before 0 2] {*}[lrange $state 0 2]]
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    dict lappend edits removed [list $name {*}$state]
  }
}

# Compare fill and wiring
set fill_changed 0
dict for {name state} $fill_after {
  if {![dict exists $fill_before $name] || [dict get $fill_before $name] ne $state} {
    incr fill_changed
  }
}
dict for {name state} $fill_before {
  if {![dict exists $fill_after $name]} {
    incr fill_changed
  }
}
set rerouted {}
dict for {name wire} $wires_after {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $wire} {
    lappend rerouted $name
  }
}
# Split the rerouted nets
# A net has changed pins when its pin list differs or one of its cells was
# added, resized or moved. Every other rerouted net takes its reason from the
# ECO stage's list of routed nets.
set edited_cells {}
foreach kind {added resized moved} {
  foreach entry [dict get $edits $kind] {
    dict set edited_cells [lindex $entry 0] 1
  }
}
set routed_reasons {}
dict for {name reason} [read_net_list $routed_file] {
  dict set routed_reasons [plain $name] $reason
}
set connected {}
set others {}
foreach name $rerouted {
  set changed_pins [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
  foreach pin [dict get $pins_after $name] {
    if {[dict exists $edited_cells [file dirname $pin]]} {
      set changed_pins 1
    }
  }
  if {$changed_pins} {
    lappend connected $name
  } elseif {[dict exists $routed_reasons [plain $name]]} {
    lappend others [list $name "routed by the ECO: [dict get $routed_reasons [plain $name]]"]
  } else {
    lappend others [list $name "not routed by the ECO, moved by the router"]
  }
}

# Compare the clock nets' wiring
set clocks_changed {}
dict for {name shapes} $clocks_before {
  if {![dict exists $clocks_after $name] || $name in $rerouted} {
    lappend clocks_changed $name
  }
}
set unrouted {}
dict for {name wire} $wires_before {
  if {![dict exists $wires_after $name]} {
    lappend unrouted $name
  }
}

# Judge the budget and the placement
# Only added and resized cells may move. The budget counts cells added,
# removed or resized against the start's placed cells. Diodes are counted
# apart from the functional change, which holds the copied cone, the dead
# cells removed and any repair.
set budget [expr {int(0.03 * $placed_before)}]
set change_count [expr {[llength [dict get $edits added]] + [llength [dict get $edits removed]] + [llength [dict get $edits resized]]}]
set diode_count 0
foreach entry [dict get $edits added] {
  if {[lindex $entry 4] eq "sg13g2_antennanp"} {
    incr diode_count
  }
}
set cone_added [expr {[llength [dict get $edits added]] - $diode_count}]
set resized_names [lmap entry [dict get $edits resized] {lindex $entry 0}]
set stray {}
foreach entry [dict get $edits moved] {
  if {[lindex $entry 0] ni $resized_names} {
    lappend stray [plain [lindex $entry 0]]
  }
}

# Write the edit list
proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
set file [open $report_file w]
puts $file "Lane ECO edit list"
puts $file ""
puts $file "start database  $start_db"
puts $file "final database  $final_db"
puts $file ""
puts $file "Summary"
puts $file [format "%-36s %6d" "placed cells at the start" $placed_before]
puts $file [format "%-36s %6d" "placed cells at the end" $placed_after]
foreach kind {added removed resized moved} {
  puts $file [format "%-36s %6d" "cells $kind" [llength [dict get $edits $kind]]]
}
puts $file [format "%-36s %6d added, %d removed, %d resized" "functional change" $cone_added [llength [dict get $edits removed]] [llength [dict get $edits resized]]]
puts $file [format "%-36s %6d added" "antenna diodes" $diode_count]
puts $file [format "%-36s %6d of at most %d (3%%)" "cells added, removed or resized" $change_count $budget]
puts $file [format "%-36s %6d" "cells moved outside the edit list" [llength $stray]]
puts $file [format "%-36s %6d" "nets rerouted" [llength $rerouted]]
puts $file [format "%-36s %6d" "of them with changed pins" [llength $connected]]
puts $file [format "%-36s %6d" "of them with unchanged pins" [llength $others]]
puts $file [format "%-36s %6d" "clock nets" [dict size $clocks_before]]
puts $file [format "%-36s %6d" "clock nets with changed wiring" [llength $clocks_changed]]
puts $file [format "%-36s %6d" "nets removed" [llength $unrouted]]
puts $file [format "%-36s %6d" "fill cells added, removed or moved" $fill_changed]
puts $file ""
puts $file "Cells added (name, master, x, y in um)"
foreach entry [dict get $edits added] {
  lassign $entry name x y orient master
  puts $file [format "  %-50s %-18s %9.2f %8.2f" [plain $name] $master [microns $x] [microns $y]]
}
puts $file ""
puts $file "Cells removed (name, master, x, y in um)"
foreach entry [dict get $edits removed] {
  lassign $entry name x y orient master
  puts $file [format "  %-50s %-18s %9.2f %8.2f" [plain $name] $master [microns $x] [microns $y]]
}
puts $file ""
puts $file "Removed and moved cells as the frozen check names them"
foreach entry [concat [dict get $edits removed] [dict get $edits moved]] {
  puts $file "  [string map {/ .} [plain [lindex $entry 0]]]"
}
puts $file ""
puts $file "Cells resized (name, master before and after)"
foreach entry [dict get $edits resized] {
  lassign $entry name before after
  puts $file [format "  %-50s %s -> %s" [plain $name] $before $after]
}
puts $file ""
puts $file "Cells moved (name, x and y before and after in um)"
foreach entry [dict get $edits moved] {
  lassign $entry name x0 y0 orient0 x1 y1 orient1
  puts $file [format "  %-50s %9.2f %8.2f -> %9.2f %8.2f" [plain $name] [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
}
puts $file ""
puts $file "Nets rerouted"
foreach name [lsort $rerouted] {
  puts $file "  [plain $name]"
}
puts $file ""
puts $file "Nets with changed pins"
foreach name [lsort $connected] {
  puts $file "  [plain $name]"
}
puts $file ""
puts $file "Nets rerouted with unchanged pins (name, reason)"
foreach entry [lsort -index 0 $others] {
  puts $file [format "  %-50s %s" [plain [lindex $entry 0]] [lindex $entry 1]]
}
puts $file ""
puts $file "Nets removed"
foreach name [lsort $unrouted] {
  puts $file "  [plain $name]"
}
puts $file ""
puts $file "Clock nets (name, segments and vias before, segments and vias after)"
foreach name [lsort [dict keys $clocks_before]] {
  lassign [dict get $clocks_before $name] segments vias
  lassign [expr {[dict exists $clocks_after $name] ? [dict get $clocks_after $name] : {- -}}] segments_after vias_after
  set mark [expr {$name in $clocks_changed ? "  changed" : ""}]
  puts $file [format "  %-60s %5s %5s  %5s %5s%s" [plain $name] $segments $vias $segments_after $vias_after $mark]
}
close $file
puts "edits: $change_count cells added, removed or resized of at most $budget, [llength [dict get $edits moved]] moved, [llength $rerouted] nets rerouted"

if {$change_count > $budget} {
  error "edits: $change_count cells added, removed or resized, over the budget of $budget"
}
if {[llength $clocks_changed]} {
  error "edits: the wiring of [llength $clocks_changed] clock nets changed, first [plain [lindex $clocks_changed 0]]"
}
if {[llength $stray]} {
  error "edits: [llength $stray] cells outside the edit list moved, first [lindex $stray 0]"
}
