# Figures of one database

if {![info exists ::env(SO_DB)] || ![file exists $::env(SO_DB)]} {
  puts "so_figures: database [expr {[info exists ::env(SO_DB)] ? $::env(SO_DB) : {(SO_DB unset)}}] is missing"
  exit 1
}
read_db $::env(SO_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Count cells and area
# Fill and decap cells are left out of both, as sign-off counts cells.
set cells 0
set cell_area 0.0
set free_area [expr {double([$core dx]) * [$core dy]}]
set macros {}
set lanes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr macros $name
    if {$name eq "menard_lane"} {
      set box [$inst getBBox]
      lappend lanes [list [$inst getName] [$box xMin] [$box xMax]]
    }
    set halo [$inst getHalo]
    set box [$inst getBBox]
    set margins [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
    lassign $margins left bottom right top
    set x0 [expr {max([$box xMin] - $left, [$core xMin])}]
    set y0 [expr {max([$box yMin] - $bottom, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $right, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $top, [$core yMax])}]
    if {$x1 > $x0 && $y1 > $y0} {
      set free_area [expr {$free_area - double($x1 - $x0) * ($y1 - $y0)}]
    }
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [regexp {^sg13g2_(fill|decap)} $name]} continue
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
puts "FIGURE cells $cells"
puts [format "FIGURE cell_area_um2 %.1f" [expr {$cell_area / $dbu / $dbu}]]
puts [format "FIGURE free_area_um2 %.1f" [expr {$free_area / $dbu / $dbu}]]
puts [format "FIGURE utilization_pct %.2f" [expr {100.0 * $cell_area / $free_area}]]
dict for {name count} $macros {
  puts "FIGURE macro $name $count"
}

# Channels between neighbouring lanes, west to east
set lanes [lsort -integer -index 1 $lanes]
foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
  puts [format "FIGURE channel %s %s %.2f" [lindex $west 0] [lindex $east 0] [expr {([lindex $east 1] - [lindex $west 2]) / double($dbu)}]]
}
puts "FIGURE done"
