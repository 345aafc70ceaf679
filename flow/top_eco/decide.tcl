# Repair decision for the reassembled top

lassign $argv base_file eco_file report_file

# Margins of the repair round in flow/top/repair.tcl
set setup_margin 0.05
set hold_margin 0.05

# Read a figures file into a dict
proc read_figures {path} {
  set file [open $path]
  set figures {}
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+(.*)$} $line -> name value]} { dict set figures $name $value }
  }
  close $file
  foreach name {setup_ns hold_ns max_slew_violations max_capacitance_violations max_fanout_violations} {
    if {![dict exists $figures $name] || ![string is double -strict [dict get $figures $name]]} {
      error "decide: no $name figure in $path"
    }
  }
  return $figures
}
set base [read_figures $base_file]
set eco [read_figures $eco_file]

# Repair where the new views leave a check below its margin and worse than
# the signed-off top was on its own views
# The signed-off top itself ends a little below the margins, and that alone
# calls for no repair here. A change of less than 1 ps counts as none.
set reasons {}
foreach {check margin} [list setup $setup_margin hold $hold_margin] {
  set now [dict get $eco ${check}_ns]
  set was [dict get $base ${check}_ns]
  if {$now < $margin && $now < $was - 0.001} {
    lappend reasons [format "%s %.3f ns on the new views, %.3f ns on the base views, margin %.2f ns" $check $now $was $margin]
  }
}
foreach name {max_slew_violations max_capacitance_violations max_fanout_violations} {
  if {[dict get $eco $name] > [dict get $base $name]} {
    lappend reasons "$name [dict get $eco $name] on the new views, [dict get $base $name] on the base views"
  }
}

# Write the decision and both columns of figures
set file [open $report_file w]
puts $file [expr {[llength $reasons] ? "repair yes" : "repair no"}]
foreach reason $reasons { puts $file "  $reason" }
puts $file ""
puts $file [format "%-28s %12s %12s" figure "base views" "new views"]
dict for {name value} $eco {
  if {$name eq "views"} continue
  set was -
  if {[dict exists $base $name]} { set was [dict get $base $name] }
  puts $file [format "%-28s %12s %12s" $name $was $value]
}
puts $file ""
puts $file "base views: [dict get $base views]"
puts $file "new views: [dict get $eco views]"
close $file

set file [open $report_file]
puts -nonewline [read $file]
close $file
