# Lane abstract check

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set new_lef $::env(TOP_LANE_LEF)
set report $::env(TOP_ECO_ABSTRACT_REPORT)

# Outline, pins and obstructions of a master, one line each, in microns
# A pin's use is left out, since the top's clock tree marks the lane's clock
# pin as a clock in the database while the abstract names it a signal.
proc describe {master} {
  set dbu [expr {double([[[$master getLib] getTech] getDbUnitsPerMicron])}]
  set box {{box} {
    upvar dbu dbu
    set layer [expr {[$box isVia] ? "via [[$box getTechVia] getName]" : [[$box getTechLayer] getName]}]
    format "%s %.4f %.4f %.4f %.4f" $layer [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
  }}
  lassign [$master getOrigin] x y
  set lines [list "class [$master getType]" \
    [format "size %.4f %.4f" [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]] \
    [format "origin %.4f %.4f" [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    "symmetry [$master getSymmetryX] [$master getSymmetryY] [$master getSymmetryR90]"]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    lappend lines "pin $name [$mterm getIoType]"
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend lines "pin $name [apply $box $shape]"
      }
    }
  }
  foreach shape [$master getObstructions] {
    lappend lines "obstruction [apply $box $shape]"
  }
  return [lsort $lines]
}

# Read the lane as the top database holds it
read_db $::env(TOP_ECO_DB)
set placed [[ord::get_db] findMaster menard_lane]
if {$placed eq "NULL"} {
  error "abstract: $::env(TOP_ECO_DB) holds no menard_lane master"
}
set was [describe $placed]

# Read the new abstract into a database of its own
set lane_db [odb::dbDatabase_create]
odb::read_lef $lane_db $platform/lef/sg13g2_tech.lef
odb::read_lef $lane_db $new_lef
set master [$lane_db findMaster menard_lane]
if {$master eq "NULL"} {
  error "abstract: $new_lef holds no menard_lane macro"
}
set now [describe $master]

# Compare them line by line
set removed {}
foreach line $was {
  if {[lsearch -sorted -exact $now $line] < 0} { lappend removed $line }
}
set added {}
foreach line $now {
  if {[lsearch -sorted -exact $was $line] < 0} { lappend added $line }
}
puts "abstract: [llength $now] lines in $new_lef, [llength [$master getMTerms]] pins, [llength [$master getObstructions]] obstructions"
if {[llength $removed] || [llength $added]} {
  foreach line [lrange $removed 0 19] { puts "abstract: only in the top database: $line" }
  foreach line [lrange $added 0 19] { puts "abstract: only in $new_lef: $line" }
  error "abstract: $new_lef differs from the lane in $::env(TOP_ECO_DB) in [llength $removed] and [llength $added] lines"
}

# Write the report only on a match, so that a failed check leaves no target
set file [open $report w]
puts $file "Lane abstract $new_lef against the menard_lane master of $::env(TOP_ECO_DB)"
puts $file "[lindex $now [lsearch $now {size *}]], [llength [$master getMTerms]] pins, [llength [$master getObstructions]] obstructions"
puts $file "outline, pins and obstructions identical ([llength $now] lines compared)"
close $file
puts "abstract: outline, pins and obstructions identical"
