# Gate pins near the antenna limit without their diodes

source flow/top/libs.tcl
set input $::env(TOP_DIODES_INPUT)
set list_file $::env(TOP_MARGIN_PINS)
set reports $build/reports
set margin 0.98
read_db $build/$input.odb
set block [ord::get_db_block]

# Take the diodes off their nets
# The project's stricter antenna reading counts a diode only from the layer
# that joins it to the gate, and in runs S10 and S11 it found two gates over
# 200 that the router's check passes: a fanout buffer 571 um from its net's
# nearest diode (200.5), and one whose only diffusion is its driver's, joined
# above Metal3, at 199.87 by the router's count (200.6). Each gate is
# therefore judged here without diodes, against 98% of the limit. This
# session writes no database.
set diodes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
  set term [$inst findITerm A]
  if {[$term getNet] eq "NULL"} continue
  dict lappend diodes [[$term getNet] getName] $inst
  $term disconnect
}
puts "margin: [dict size $diodes] nets with diodes, diodes taken off"

# Read every gate's cumulative ratios
set report $reports/${input}_antenna_bare.rpt
check_antennas -verbose -report_file $report
if {![file exists $report]} {
  error "margin: check_antennas wrote no $report"
}
set file [open $report]
set lines [split [read $file] \n]
close $file
set close {}
set pin {}
set ratio {}
set read 0
foreach line $lines {
  if {[regexp {^Net:\s+(\S+)} $line -> net_name]} {
    set pin {}
  } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
  } elseif {[regexp {Cumulative area ratio:\s+([-0-9.]+)} $line -> ratio]} {
  } elseif {$pin ne {} && $ratio ne {} && [regexp {Required ratio:\s+([-0-9.]+)\s+\(Cumulative area\)} $line -> required]} {
    incr read
    if {$required > 0 && $ratio > $margin * $required} {
      dict set close $pin $net_name
    }
    set ratio {}
  }
}
if {!$read} {
  error "margin: no cumulative ratio read from $report"
}

# Keep the pins with no diode within 20 um
set file [open $list_file w]
set kept 0
dict for {pin net_name} $close {
  if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
    error "margin: cannot split pin name $pin"
  }
  set inst [$block findInst [string map {\\ {}} $inst_name]]
  if {$inst eq "NULL"} { set inst [$block findInst $inst_name] }
  if {$inst eq "NULL"} {
    error "margin: no instance $inst_name"
  }
  if {[[$inst getMaster] isBlock]} continue
  set box [[$inst findITerm $term_name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest 1e12
  if {[dict exists $diodes $net_name]} {
    foreach diode [dict get $diodes $net_name] {
      lassign [$diode getLocation] diode_x diode_y
      set nearest [expr {min($nearest, abs($diode_x - $x) + abs($diode_y - $y))}]
    }
  }
  if {$nearest <= 20000} continue
  puts $file $pin
  incr kept
}
close $file
puts "margin: $read ratios read, [dict size $close] gate pins over [expr {round($margin * 100)}]% of the limit without diodes, $kept with no diode within 20 um"
