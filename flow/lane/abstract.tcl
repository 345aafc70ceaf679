# Lane abstract and timing views

source [file dirname [info script]]/libs.tcl

set source_db $lane_build/3_place.odb
if {[info exists ::env(LANE_ABSTRACT_DB)]} {
  set source_db $::env(LANE_ABSTRACT_DB)
}
read_db $source_db
set view $::env(LANE_VIEW)

if {$view eq "lef"} {
  # Write the abstract
  write_abstract_lef -bloat_occupied_layers $lane_build/menard_lane.lef
  puts "abstract: $lane_build/menard_lane.lef from $source_db"
} else {
  # Write the timing model
  # Only this corner is loaded, since with several every view gets the slow
  # clock-to-output. The constraints leave the port drivers out here.
  if {[llength $lane_corners] != 1} {
    error "abstract: load exactly one corner for a timing view"
  }
  set lane_views 1
  read_constraints constraints/menard_lane.sdc
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  write_timing_model -library_name menard_lane_$view -cell_name menard_lane $lane_build/menard_lane_$view.lib
  puts "abstract: $lane_build/menard_lane_$view.lib from $source_db"
}
