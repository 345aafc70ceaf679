# Lane abstract and timing views

source [file dirname [info script]]/libs.tcl

set source_db $lane_build/6_final.odb
if {[info exists ::env(LANE_ABSTRACT_DB)]} {
  set source_db $::env(LANE_ABSTRACT_DB)
}
read_db $source_db
set view $::env(LANE_VIEW)
set views $lane_build/views
file mkdir $views

if {$view eq "lef"} {
  # Write the abstract
  write_abstract_lef -bloat_occupied_layers $views/menard_lane.lef
  puts "abstract: $views/menard_lane.lef from $source_db"
} else {
  # Write the timing model
  # Only this corner is loaded, since with several every view gets the slow
  # clock-to-output. The constraints leave the port drivers out here.
  if {[llength $lane_corners] != 1} {
    error "abstract: load exactly one corner for a timing view"
  }
  set lane_views 1
  set ::clock_tree_built 1
  read_constraints constraints/menard_lane.sdc
  source $platform_dir/setRC.tcl

  # Extract parasitics from the routed lane
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $views/menard_lane.spef
    read_spef $views/menard_lane.spef
  } else {
    estimate_parasitics -placement
  }
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name menard_lane_$view -cell_name menard_lane $views/menard_lane_$view.lib
  puts "abstract: $views/menard_lane_$view.lib from $source_db"
}
