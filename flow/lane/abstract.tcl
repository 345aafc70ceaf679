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
    write_spef $views/menard_lane_$view.spef

    # Scale the capacitance to the corner
    # The kit's extraction rules are nominal, and sign-off times the fast
    # corner at 0.88 and the slow one at 1.12 of their capacitance. A view
    # written at the nominal value gave 0.022 ns too little hold margin on the
    # configuration inputs at fast.
    set file [open $views/menard_lane_$view.spef]
    set text [read $file]
    close $file
    set scale [dict get {slow 1.12 typ 1 fast 0.88} $view]
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
      error "abstract: no capacitance unit in $views/menard_lane_$view.spef"
    }
    set file [open $views/menard_lane_$view.spef w]
    puts -nonewline $file $text
    close $file
    read_spef $views/menard_lane_$view.spef
  } else {
    estimate_parasitics -placement
  }

  # Write the model before any timing update
  # After a timing update in this session, write_timing_model took the clock
  # to output arcs from the derated arrivals, 0.087 ns late on pix_ready at
  # slow, which is optimistic for hold at the top.
  write_timing_model -library_name menard_lane_$view -cell_name menard_lane $views/menard_lane_$view.lib
  report_worst_slack -max
  report_worst_slack -min

  # Measure each input's check margins, with and without the derates
  # write_timing_model sets the derates aside, so its check arcs leave out 5%
  # of the lane's own clock latency and input delay, 0.055 ns of hold at fast
  # on cfg_data. The difference is added to each arc. A margin is the input's
  # arrival less its worst slack (hold), or the period less both (setup).
  set_clock_uncertainty 0 [all_clocks]
  set period [get_property [get_clocks core_clk] period]
  proc check_margins {period} {
    set margins {}
    foreach port [all_inputs] {
      if {[get_full_name $port] eq "core_clk"} continue
      foreach rf {rise fall} {
        foreach {check side} {hold min setup max} {
          foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            set arrival [get_property [lindex [get_property $end points] 0] arrival]
            set slack [get_property $end slack]
            set margin [expr {$check eq "hold" ? $arrival - $slack : $period - $slack - $arrival}]
            set key [list [get_full_name $port] $check $rf]
            if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
              dict set margins $key $margin
            }
          }
        }
      }
    }
    return $margins
  }
  set derated [check_margins $period]
  unset_timing_derate
  set plain [check_margins $period]

  # Add the derates to the check arcs of the view
  set file [open $views/menard_lane_$view.lib]
  set lines [split [read $file] \n]
  close $file
  set changed 0
  set largest 0.0
  set check ""
  set output {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set check ""
    } elseif {[regexp {timing_type : (hold|setup)_rising;} $line -> check]} {
    } elseif {[regexp {timing_type :} $line]} {
      set check ""
    } elseif {[regexp {(rise|fall)_constraint\(scalar\)} $line -> rf]} {
    } elseif {$check ne "" && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
      set key [list $pin $check $rf]
      if {![dict exists $derated $key] || ![dict exists $plain $key]} {
        error "abstract: no $check path from $pin ($rf) for the arc in the view"
      }
      set delta [expr {[dict get $derated $key] - [dict get $plain $key]}]
      set line [format "%s%.5f%s" $head [expr {$value + $delta}] $tail]
      set largest [expr {max($largest, $delta)}]
      incr changed
    }
    lappend output $line
  }
  set file [open $views/menard_lane_$view.lib w]
  puts -nonewline $file [join $output \n]
  close $file
  puts [format "abstract: derates added to %d check arcs, at most %.3f ns" $changed $largest]
  puts "abstract: $views/menard_lane_$view.lib from $source_db"
}
