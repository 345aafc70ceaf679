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
set drc_report $build/reports/5_2_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 20 -drc_report_iter_step 2 \
  -save_guide_updates -verbose 1

# Check antennas left by the router
# The global route's check does not foresee the detailed router's wiring: of
# the 57 nets over the ratio after run T16's detailed route, the global route
# had put all but two below the limit. They get diodes in the repair round
# that follows (flow/top/repair.tcl).
set antenna_nets [check_antennas -report_file $build/reports/5_2_antenna.rpt]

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
set summary [open $build/reports/5_route_violations.txt w]
puts $summary "router violations $violations"
puts $summary "antenna nets $antenna_nets"
close $summary
write_db $build/5_route.odb
puts "route: wrote $build/5_route.odb"
if {$violations || $antenna_nets} {
  puts "route: WARNING the routed top is not clean"
}
