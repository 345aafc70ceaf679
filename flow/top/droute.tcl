# Top detailed routing

source flow/top/libs.tcl
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_wire_parasitics
set block [ord::get_db_block]

# Detailed route
# The router is capped at twenty rounds, and writes its markers every second
# round so that the hot spots can be read. The first top, at a placement
# density of 0.70 on full layers, still had 1,351 violations after seven.
file delete -force $build/reports/5_2_route_drc.rpt
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -droute_end_iter 20 -drc_report_iter_step 2 \
  -save_guide_updates -verbose 1

# Check antennas left by the router
# Repairing them here was tried twice, with and without the placed cells
# locked. Each reroute of the long nets that break the rule came down to 82
# to 92 violations and then hung in one single-threaded worker of the
# router's guide-tile round (100 minutes, and 15 when stopped), so the nets
# go on unrepaired and sign-off's antenna check judges them.
set antenna_nets [check_antennas -report_file $build/reports/5_2_antenna.rpt]

# Count router violations
set violations 0
if {[file exists $build/reports/5_2_route_drc.rpt]} {
  set report [open $build/reports/5_2_route_drc.rpt]
  set violations [llength [lsearch -all [split [read $report] \n] "violation type:*"]]
  close $report
}
# Write the routed top, clean or not
# A top with violations left still goes on to GDS, where sign-off's routing,
# antenna and drc checks fail on them; the count stays in the report.
puts "route: $violations router violations, $antenna_nets antenna nets"
set summary [open $build/reports/5_route_violations.txt w]
puts $summary "router violations $violations"
puts $summary "antenna nets $antenna_nets"
close $summary
write_db $build/5_route.odb
puts "route: wrote $build/5_route.odb"
if {$violations || $antenna_nets} {
  puts "route: WARNING the routed top is not clean"
}
