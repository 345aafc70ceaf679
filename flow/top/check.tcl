# Top timing check of a repaired database

source flow/top/libs.tcl
source flow/top/limits.tcl
set input $::env(TOP_CHECK_INPUT)
read_db $build/$input.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_wire_parasitics

# Read its extraction, scaled for each corner, as the repair does
sta::set_recovery_removal_checks_enabled 1
estimate_parasitics -placement
read_spef -corner slow $build/${input}_slow.spef
read_spef -corner fast $build/${input}_fast.spef
report_stage ${input}_extracted

# Ask for another round where the extraction misses
# A round's repairs see the nets that they change as placement estimates,
# and in the band above the banks the incremental route can lay such a net
# several times longer: in run S2 a fanout buffer from the second round drove
# 2.0 mm of wire for sinks 0.4 mm apart, 352 fF, and the top ended at
# -2.35 ns. Only the extraction after the round shows this.
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]

# Count slews and loads near their limits
# Sign-off extracts the finished layout itself, after fill, so a pin misses
# here within 1% of its slew limit and within 5% of its capacitance limit,
# which the repairs' margins take up. The limits are the libraries' own, at
# the SRAM pins too.
set near_pins {}
proc near_limit_count {check margin} {
  global near_pins
  lassign [near_limit_pins $check $margin] rows misses
  set worst {}
  if {[llength $misses]} {
    lassign [lindex $misses 0] pin limit value
    set worst [format "%s %.5f of %.5f" $pin $value $limit]
  }
  puts "check: $check, [llength $misses] pins [expr {$margin > 0 ? "within [expr {$margin * 100}]% of" : "over"}] their limit of $rows read[expr {$worst eq {} ? {} : ", worst $worst"}]"
  foreach miss $misses { lappend near_pins [list $check {*}$miss] }
  return [llength $misses]
}
set slew_violations [near_limit_count max_slew 0.01]
set capacitance_violations [near_limit_count max_capacitance 0.05]
# The fanout count is read from the same report, since
# sta::max_fanout_violation_count crashes (signal 11 in
# sta::CheckFanouts::check) when no report of the limits came before it.
set fanout_violations [near_limit_count max_fanout 0.0]
# Router violations left by the input's own detailed route also call for a
# round, which lays their nets anew: in run S5 the third round ended with 10
# and the fourth with 1 (a Metal5 short), and with its timing met the top
# would have gone on to sign-off with them.
set file [open $build/reports/${input}_violations.txt]
set counted [regexp -line {^router violations (\d+)$} [read $file] -> router_violations]
close $file
if {!$counted} {
  error "check: no router count in $build/reports/${input}_violations.txt"
}

# Check the whole routed top for spacing and shorts
# The router's own count covers only the regions that it worked on: in run
# S7 the second round ended with no violation, and sign-off then found
# TopMetal1 spacing between a net that the round had laid anew and one beside
# it, over bank 0. A following round lays the nets of every marker anew.
set check_report $build/reports/${input}_check_drc.rpt
file delete -force $check_report
drt::check_drc -output_file $check_report -marker_name check
set category [[ord::get_db_block] findMarkerCategory check]
if {$category eq "NULL"} {
  error "check: the routing check wrote no markers"
}
set check_violations [$category getMarkerCount]
if {![file exists $check_report]} {
  if {$check_violations > 0} {
    error "check: $check_violations routing markers but no report $check_report"
  }
  close [open $check_report w]
}

set reasons {}
if {$router_violations > 0} { lappend reasons "$router_violations router violations" }
if {$check_violations > 0} { lappend reasons "$check_violations violations in the routing check" }
if {$setup < 0} { lappend reasons [format "setup %.3f ns" $setup] }
if {$hold < 0} { lappend reasons [format "hold %.3f ns" $hold] }
if {$slew_violations > 0} { lappend reasons "$slew_violations pins over or within 1% of their slew limit" }
if {$capacitance_violations > 0} { lappend reasons "$capacitance_violations pins over or within 5% of their capacitance limit" }
if {$fanout_violations > 0} { lappend reasons "$fanout_violations pins over their fanout limit" }

# Write the decision
set report $::env(TOP_CHECK_REPORT)
set file [open $report w]
puts $file [expr {[llength $reasons] ? "repair yes" : "repair no"}]
foreach reason $reasons { puts $file "  $reason" }
puts $file [format "setup_ns %.4f" $setup]
puts $file [format "hold_ns %.4f" $hold]
puts $file "max_slew_violations $slew_violations"
puts $file "max_capacitance_violations $capacitance_violations"
puts $file "max_fanout_violations $fanout_violations"
puts $file "router_violations $router_violations"
puts $file "check_violations $check_violations"
foreach row $near_pins { puts $file "near_limit [join $row { }]" }
close $file
puts "check: $input [expr {[llength $reasons] ? "needs another round: [join $reasons {, }]" : "is clean"}]"
