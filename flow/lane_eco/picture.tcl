# Lane ECO picture

set database $::env(LANE_ECO_DB)
set edits $::env(LANE_ECO_EDITS)
set picture $::env(LANE_ECO_PICTURE)

# Read the added and resized cells and the rerouted nets
set file [open $edits]
set section ""
set cells {}
set nets {}
set connected {}
foreach line [split [read $file] \n] {
  if {[regexp {^(Cells added|Cells resized|Nets rerouted|Nets with changed pins)} $line -> section]} continue
  if {![regexp {^  (\S+)} $line -> name]} {
    set section ""
    continue
  }
  switch $section {
    "Cells added" - "Cells resized" { lappend cells $name }
    "Nets rerouted" { lappend nets $name }
    "Nets with changed pins" { lappend connected $name }
  }
}
close $file
if {![llength $cells]} {
  error "picture: no added or resized cell in $edits"
}
puts "picture: [llength $cells] cells, [llength $nets] rerouted nets, [llength $connected] with changed pins, from $edits"

read_db $database
set block [ord::get_db_block]

# Map plain names to database names
# The database escapes brackets and slashes that are not part of the
# hierarchy, and the edit list prints names without those escapes.
proc database_names {objects} {
  set names {}
  foreach object $objects {
    dict set names [string map {\\ {}} [$object getName]] [$object getName]
  }
  return $names
}
set net_names [database_names [$block getNets]]
set cell_names [database_names [$block getInsts]]
foreach {kind list map} {net nets net_names net connected net_names cell cells cell_names} {
  foreach name [set $list] {
    if {![dict exists [set $map] $name]} {
      error "picture: no $kind $name in $database"
    }
  }
}

# Draw the macros, the changed cells and the rerouted wires
# Nets whose pins changed are green, nets that the router moved magenta.
# Standard cells and unchanged wires are left out, which keeps the picture
# readable and small.
proc draw {} {
  global cells nets connected picture net_names cell_names
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  foreach name $connected {
    gui::highlight_net [dict get $net_names $name] 0
  }
  foreach name $nets {
    if {$name ni $connected} {
      gui::highlight_net [dict get $net_names $name] 3
    }
  }
  foreach name $cells {
    gui::highlight_inst [dict get $cell_names $name] 0
  }
  gui::fit
  save_image -width 1600 $picture
  puts "picture: wrote $picture"
}
gui::show draw false
