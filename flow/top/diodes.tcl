# Top antenna diodes from a first detailed route
#
# The global route's antenna check does not foresee the detailed router's
# wiring: of the 57 nets over the ratio after run T16's detailed route, the
# global route had put all but two below the limit, most below a tenth of it
# (runs/top_routing.rst). Repairing them on the routed top hung the router
# three times. So the first detailed route only finds them: this stage puts a
# diode beside each gate pin that broke the rule there, on the global-route
# database, and routes the new diodes' nets incrementally. The detailed route
# then starts afresh from this database.

source flow/top/libs.tcl
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_wire_parasitics
set block [ord::get_db_block]

# Pins that broke the rule in the first detailed route
set report_file $build/reports/5_2_antenna_first.rpt
if {![file exists $report_file]} {
  error "diodes: no antenna report from the first detailed route ($report_file)"
}
set file [open $report_file]
set lines [split [read $file] \n]
close $file
set pins {}
set pin {}
set net {}
foreach line $lines {
  if {[regexp {^Net:\s+(\S+)} $line -> net]} {
    set pin {}
  } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
  } elseif {$pin ne {} && [string match *VIOLATED* $line]} {
    dict set pins $pin $net
  }
}
puts "diodes: [dict size $pins] gate pins broke the antenna rule in the first detailed route"

# One diode beside each such pin
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set before {}
foreach inst [$block getInsts] { dict set before $inst 1 }
global_route -start_incremental
set index 0
dict for {pin net_name} $pins {
  if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
    error "diodes: cannot split pin name $pin"
  }
  set inst [$block findInst [string map {\\ {}} $inst_name]]
  if {$inst eq "NULL"} { set inst [$block findInst $inst_name] }
  if {$inst eq "NULL"} {
    error "diodes: no instance $inst_name in the global-route database"
  }
  set term [$inst findITerm $term_name]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "diodes: no connected pin $term_name on $inst_name"
  }
  set diode [odb::dbInst_create $block $diode_master first_route_diode_$index]
  lassign [$inst getLocation] x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$term getNet]
  incr index
}
global_connect

# Legalize the diodes alone
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose
set output [utl::teeStringEnd]
if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $output -> overflow]} {
  error "diodes: no congestion report from the incremental global route"
}
if {$overflow} {
  error "diodes: the incremental global route overflows by $overflow"
}
estimate_parasitics -global_routing
report_stage 5_1_grt_diodes
write_db $build/5_1_grt_diodes.odb
puts "diodes: $index diodes, wrote $build/5_1_grt_diodes.odb"
