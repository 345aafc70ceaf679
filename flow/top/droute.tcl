# Top detailed routing

source flow/top/libs.tcl
# The first route reads the global route and only finds the antenna breaks;
# the second reads the global route with diodes at them (flow/top/diodes.tcl).
set pass $::env(TOP_ROUTE_PASS)
set input [dict get {first 5_1_grt.odb second 5_1_grt_diodes.odb} $pass]
set output [dict get {first 5_route_first.odb second 5_route.odb} $pass]
set suffix [dict get {first _first second {}} $pass]
read_db $build/$input
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_wire_parasitics
set block [ord::get_db_block]

# Detailed route
# The router is capped at twenty rounds, and writes its markers every second
# round so that the hot spots can be read. The first top, at a placement
# density of 0.70 on full layers, still had 1,351 violations after seven.
set drc_report $build/reports/5_2_route_drc$suffix.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 20 -drc_report_iter_step 2 \
  -save_guide_updates -verbose 1

# Check antennas left by the router
# Repairing them on the routed top was tried three times, twice with
# repair_antennas and a plain reroute and once as an ECO round (incremental
# global route, the nets' wires destroyed, cells locked). Each came down to
# 82 to 92 violations and then hung in one single-threaded worker of the
# router's third round (runs/top_routing.rst). The first route's breaks get
# diodes on the global-route database instead, and the top is routed again.
set antenna_nets [check_antennas -report_file $build/reports/5_2_antenna$suffix.rpt]

# Count router violations
set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [llength [lsearch -all [split [read $report] \n] "violation type:*"]]
  close $report
}
# Write the routed top, clean or not
# A top with violations left still goes on to GDS, where sign-off's routing,
# antenna and drc checks fail on them; the count stays in the report.
puts "route: $violations router violations, $antenna_nets antenna nets"
set summary [open $build/reports/5_route_violations$suffix.txt w]
puts $summary "router violations $violations"
puts $summary "antenna nets $antenna_nets"
close $summary
write_db $build/$output
puts "route: wrote $build/$output"
if {$violations || $antenna_nets} {
  puts "route: WARNING the routed top is not clean"
}
