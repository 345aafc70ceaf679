# Coder loop slack

# Read the lane at the slow corner
set ::env(LANE_CORNERS) slow
source flow/lane/libs.tcl
foreach name {SO_LOOPS_DB SO_LOOPS_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "so_loops: FAIL  $name is not set to an existing file"
    exit 1
  }
}
read_db $::env(SO_LOOPS_DB)
set sdc constraints/menard_lane.sdc
if {[info exists ::env(SO_LOOPS_SDC)]} {
  set sdc $::env(SO_LOOPS_SDC)
}
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(SO_LOOPS_SPEF)
set_timing_derate -early 0.95
set_timing_derate -late 1.05
puts "so_loops: $::env(SO_LOOPS_DB) with $::env(SO_LOOPS_SPEF) and $sdc, slow corner, 5% derates"

# Time each loop from its registers back to them
# The probability stage feeds its update registers through the forwarding
# and blend logic; the range stage feeds its range register through the
# product, subtraction, selection and renormalization.
set loops {
  probability u_coder/u_prob/update_*
  range u_coder/u_range/range_q*
}
set failed 0
foreach {name pattern} $loops {
  set registers [get_cells -quiet $pattern]
  if {[llength $registers] == 0} {
    puts "so_loops: FAIL  no register matches $pattern"
    incr failed
    continue
  }
  set paths [find_timing_paths -from $registers -to $registers -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "so_loops: FAIL  no $name loop path among [llength $registers] registers"
    incr failed
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "so_loops: %s loop, %d registers, worst slack %.3f ns, %s to %s" $name [llength $registers] $slack $start $end]
  report_checks -from $registers -to $registers -path_delay max -digits 3 -format end
  if {$slack < 0} {
    puts "so_loops: FAIL  the $name loop misses one cycle"
    incr failed
  }
}
if {$failed} {
  puts "so_loops: FAIL"
  exit 1
}
puts "so_loops: PASS"
