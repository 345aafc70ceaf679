# Top timing on a set of lane views

source flow/top/libs.tcl
set label $::env(TOP_ECO_LABEL)
read_db $::env(TOP_ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_wire_parasitics

# Read the extracted parasitics, scaled for each corner, as the repair does
sta::set_recovery_removal_checks_enabled 1
estimate_parasitics -placement
read_spef -corner slow $::env(TOP_ECO_SPEF)_slow.spef
read_spef -corner fast $::env(TOP_ECO_SPEF)_fast.spef
report_stage $label

# Worst slack of the paths into and out of the lanes
proc worst_slack {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {![llength $paths]} { return none }
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} { set worst $slack }
  }
  return [format %.4f $worst]
}
set lane_inputs [get_pins -filter "direction == input" u_lane*/*]
set lane_outputs [get_pins -filter "direction == output" u_lane*/*]

# Write the figures for the repair decision
set figures [open $build/reports/${label}_figures.txt w]
puts $figures "views $::env(TOP_LANE_SLOW_LIB) $::env(TOP_LANE_FAST_LIB)"
puts $figures [format "setup_ns %.4f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $figures [format "setup_tns_ns %.4f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $figures [format "hold_ns %.4f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $figures [format "hold_tns_ns %.4f" [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
puts $figures "lane_input_setup_ns [worst_slack max -to $lane_inputs]"
puts $figures "lane_input_hold_ns [worst_slack min -to $lane_inputs]"
puts $figures "lane_output_setup_ns [worst_slack max -through $lane_outputs]"
puts $figures "lane_output_hold_ns [worst_slack min -through $lane_outputs]"
puts $figures "max_slew_violations [sta::max_slew_violation_count]"
puts $figures "max_capacitance_violations [sta::max_capacitance_violation_count]"
puts $figures "max_fanout_violations [sta::max_fanout_violation_count]"
close $figures
puts "timing: figures of $label in $build/reports/${label}_figures.txt"
