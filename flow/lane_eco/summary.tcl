# Lane ECO timing table

set directory [lindex $argv 0]
set output [lindex $argv 1]

# Read the figures of every session
set failed {}
foreach state {before after} {
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set file [open $directory/${state}_${mode}_$corner.txt]
      foreach line [split [read $file] \n] {
        if {[regexp {^(\w+_ns) (-?[0-9.]+)$} $line -> name value]} {
          set figure($state,$mode,$corner,$name) $value
        } elseif {[regexp {^(max_\w+_violations) ([0-9]+)$} $line -> name value]} {
          set figure($state,$mode,$corner,$name) $value
        }
      }
      close $file
      set names {setup_ns hold_ns max_slew_violations max_capacitance_violations max_fanout_violations}
      foreach name $names {
        if {![info exists figure($state,$mode,$corner,$name)]} {
          error "summary: no $name in $directory/${state}_${mode}_$corner.txt"
        }
      }
      if {$state eq "after"} {
        foreach name $names {
          set value $figure(after,$mode,$corner,$name)
          if {([string match *_ns $name] && $value < 0) || (![string match *_ns $name] && $value > 0)} {
            lappend failed "$mode $corner $name $value"
          }
        }
      }
    }
  }
}

# Write the table
set file [open $output w]
puts $file "Lane ECO timing on the flow's extraction, worst slack in ns"
puts $file ""
puts $file [format "%-6s %-6s %13s %13s %13s %13s" mode corner "setup before" "setup after" "hold before" "hold after"]
foreach mode {func shift} {
  foreach corner {slow fast} {
    puts $file [format "%-6s %-6s %13.3f %13.3f %13.3f %13.3f" $mode $corner \
      $figure(before,$mode,$corner,setup_ns) $figure(after,$mode,$corner,setup_ns) \
      $figure(before,$mode,$corner,hold_ns) $figure(after,$mode,$corner,hold_ns)]
  }
}
puts $file ""
puts $file "Pins over their slew, capacitance and fanout limits after the ECO"
puts $file [format "%-6s %-6s %6s %12s %7s" mode corner slew capacitance fanout]
foreach mode {func shift} {
  foreach corner {slow fast} {
    puts $file [format "%-6s %-6s %6d %12d %7d" $mode $corner $figure(after,$mode,$corner,max_slew_violations) \
      $figure(after,$mode,$corner,max_capacitance_violations) $figure(after,$mode,$corner,max_fanout_violations)]
  }
}
puts $file ""
puts $file "Coder loops, worst setup slack from their registers back to them (func)"
puts $file [format "%-30s %-6s %8s %8s" loop corner before after]
foreach {loop name} {probability_loop_ns "probability (u_prob/update_*)" range_loop_ns "range (u_range/range_q*)"} {
  foreach corner {slow fast} {
    puts $file [format "%-30s %-6s %8.3f %8.3f" $name $corner $figure(before,func,$corner,$loop) $figure(after,func,$corner,$loop)]
  }
}
close $file
puts "summary: $output"
if {[llength $failed]} {
  error "summary: the ECO'd lane misses in [join $failed {, }]"
}
