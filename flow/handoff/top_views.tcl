# Top abstract and timing views

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set buffer_sram RM_IHPSG13_2P_512x32_c2_bm_bist
set work $::env(HANDOFF_WORK)
set view $::env(HANDOFF_VIEW)
file mkdir $work

if {$view eq "lef"} {
  # Write the abstract
  read_db $::env(HANDOFF_DB)
  write_abstract_lef -bloat_occupied_layers $work/menard_top.lef
  puts "views: $work/menard_top.lef from $::env(HANDOFF_DB)"

  # Extract once and scale the capacitance for each corner
  # The kit's extraction rules are nominal. Sign-off reads 1.12 times the
  # capacitance at the slow corner and 0.88 times at the fast one.
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $work/menard_top.spef
  set file [open $work/menard_top.spef]
  set text [read $file]
  close $file
  if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
    error "views: no '*C_UNIT 1 PF' line in $work/menard_top.spef"
  }
  foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
    set file [open $work/menard_top_$corner.spef w]
    puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $file
  }
  puts "views: wrote menard_top.spef and its slow, typ and fast copies in $work"
  exit
}

# Read this corner's views only
# With several corners loaded, every view gets the slow clock-to-output.
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_views $view]} {
  error "views: HANDOFF_VIEW is lef, slow, typ or fast, not $view"
}
lassign [dict get $corner_views $view] cells sram_corner
read_liberty $platform/lib/$cells.lib
read_liberty $sram_views/lib/${buffer_sram}_$sram_corner.lib
read_liberty $::env(HANDOFF_LANE_VIEWS)/menard_lane_$view.lib
read_db $::env(HANDOFF_DB)

# Read the functional constraints without their port drivers
# write_timing_model would add the driver of the clock ports to every arc,
# so the drivers are left out of a copy, as the lane's views do.
set file [open $::env(HANDOFF_SDC)]
set text [read $file]
close $file
set drivers [regsub -all -line {^\s*set_driving_cell\s.*$} $text "" text]
if {!$drivers} {
  error "views: no set_driving_cell in $::env(HANDOFF_SDC)"
}
set sdc $work/menard_top_${view}_views.sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file
set ::clock_tree_built 1
read_sdc $sdc
read_spef $work/menard_top_$view.spef

# Write the model before any timing update
# On the lane, a model written after a timing update took its clock to
# output arcs from the derated arrivals.
write_timing_model -library_name menard_top_$view -cell_name menard_top $work/menard_top_$view.lib
report_worst_slack -max
report_worst_slack -min

# Measure each input's check margins, with and without the derates
# write_timing_model sets the derates aside, so its check arcs leave out 5%
# of the clock latency and input delay inside the top. The difference is
# added to each arc, as the lane's views do. A margin is the input's arrival
# less its worst slack (hold), or the capturing period less both (setup).
set_clock_uncertainty 0 [all_clocks]
proc check_margins {} {
  set margins {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in {core_clk hclk}} continue
    foreach rf {rise fall} {
      foreach {check side} {hold min setup max} {
        # Take several paths, since the worst can end at an unclocked pin
        # The reset's set_max_delay also times the lane input diodes, and at
        # the fast corner of run S11 the worst path from core_rst_n ended at
        # one, which has no check arc in the view.
        foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 50 -endpoint_path_count 1] {
          set arrival [get_property [lindex [get_property $end points] 0] arrival]
          set slack [get_property $end slack]
          set clock [get_property $end endpoint_clock]
          if {$clock eq "" || $clock eq "NULL"} continue
          set period [get_property $clock period]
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
set derated [check_margins]
unset_timing_derate
set plain [check_margins]

# Add the derates to the check arcs of the view
# A bus name in the model, such as haddr, stands for its bits, so an arc
# takes the largest difference of any of them.
proc largest_delta {derated plain pin check rf} {
  set delta {}
  dict for {key value} $derated {
    lassign $key name key_check key_rf
    if {$key_check ne $check || $key_rf ne $rf} continue
    if {$name ne $pin && ![string match "$pin\\\[*\\\]" $name]} continue
    if {![dict exists $plain $key]} continue
    set difference [expr {$value - [dict get $plain $key]}]
    if {$delta eq {} || $difference > $delta} { set delta $difference }
  }
  return $delta
}
set file [open $work/menard_top_$view.lib]
set lines [split [read $file] \n]
close $file
set changed 0
set largest 0.0
set check ""
set output {}
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {^\s*bus\("?([^")]+)"?\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {timing_type : (hold|setup)_rising;} $line -> check]} {
  } elseif {[regexp {timing_type :} $line]} {
    set check ""
  } elseif {[regexp {(rise|fall)_constraint\(scalar\)} $line -> rf]} {
  } elseif {$check ne "" && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
    set delta [largest_delta $derated $plain $pin $check $rf]
    if {$delta eq {}} {
      error "views: no $check path from $pin ($rf) for the arc in the view"
    }
    set line [format "%s%.5f%s" $head [expr {$value + $delta}] $tail]
    set largest [expr {max($largest, $delta)}]
    incr changed
  } elseif {$check ne "" && [regexp {^\s*values\(} $line]} {
    error "views: a $check arc of $pin holds a table, which the derates are not added to: $line"
  }
  lappend output $line
}
set file [open $work/menard_top_$view.lib w]
puts -nonewline $file [join $output \n]
close $file
puts [format "views: derates added to %d check arcs, at most %.3f ns" $changed $largest]
puts "views: $work/menard_top_$view.lib from $::env(HANDOFF_DB)"
