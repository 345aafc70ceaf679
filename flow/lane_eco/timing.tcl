# Lane ECO timing of one mode and corner

source flow/lane/libs.tcl

set mode $::env(LANE_ECO_MODE)
set database $::env(LANE_ECO_DB)
set corner [lindex $lane_corners 0]
if {[llength $lane_corners] != 1} {
  error "timing: load exactly one corner"
}
read_db $database
set ::clock_tree_built 1

# Constrain the mode as sign-off does
# The functional constraints hold scan off once SIGNOFF_MODE is set.
set ::env(SIGNOFF_MODE) $mode
switch $mode {
  func { read_constraints constraints/menard_lane.sdc }
  shift { read_constraints constraints/menard_lane_shift.sdc }
  default { error "timing: unknown mode $mode" }
}
read_spef $::env(LANE_ECO_SPEF)
sta::set_recovery_removal_checks_enabled 1

# Worst slack of a coder loop, from its registers back to them
proc loop_slack {pattern} {
  set registers [get_cells -quiet $pattern]
  if {![llength $registers]} {
    error "timing: no register matches $pattern"
  }
  set paths [find_timing_paths -from $registers -to $registers -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    error "timing: no loop path among the registers $pattern"
  }
  return [expr {[get_property [lindex $paths 0] slack] * 1e-9}]
}

# Report
check_constraints timing
set figures [list \
  setup_ns [sta::worst_slack_cmd max] \
  hold_ns [sta::worst_slack_cmd min] \
  setup_tns_ns [sta::total_negative_slack_cmd max] \
  hold_tns_ns [sta::total_negative_slack_cmd min]]
if {$mode eq "func"} {
  lappend figures probability_loop_ns [loop_slack u_coder/u_prob/update_*] range_loop_ns [loop_slack u_coder/u_range/range_q*]
}
# The counts below crash (signal 11 in sta::CheckFanouts::check) unless a
# report of the limits comes first, so the report goes before them.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set limit_report [sta::redirect_string_end]
set limits [list \
  max_slew_violations [sta::max_slew_violation_count] \
  max_capacitance_violations [sta::max_capacitance_violation_count] \
  max_fanout_violations [sta::max_fanout_violation_count]]
set file [open $::env(LANE_ECO_REPORT) w]
puts $file "database $database"
puts $file "mode $mode"
puts $file "corner $corner"
foreach {name value} $figures {
  puts $file [format "%s %.3f" $name [expr {$value * 1e9}]]
}
foreach {name value} $limits {
  puts $file "$name $value"
}
close $file
foreach {name value} $limits {
  puts "timing: $mode $corner $name $value"
}
foreach {name value} $figures {
  puts [format "timing: %s %s %s %.3f" $mode $corner $name [expr {$value * 1e9}]]
}
report_checks -path_delay max -digits 3 -fields {slew cap fanout}
report_checks -path_delay min -digits 3
