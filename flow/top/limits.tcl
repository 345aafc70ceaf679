# Pins near their library limits

# Count the loads of a driver pin other than antenna diodes
# The diode stage puts diodes beside gates near the antenna limit, on nets
# whose fanout the repairs had set. A diode is no logic load.
proc logic_fanout {pin} {
  set sta_pin [get_pins -quiet $pin]
  if {[llength $sta_pin] != 1} {
    error "limits: no pin $pin"
  }
  set net [get_nets -quiet -of_objects $sta_pin]
  if {$net eq {}} {
    error "limits: no net at $pin"
  }
  set count 0
  foreach load [sta::net_load_pins $net] {
    if {[get_property [get_cells -of_objects $load] ref_name] ne "sg13g2_antennanp"} { incr count }
  }
  return $count
}

# List the pins over or within a margin of their limit
# The rows come from the report of the limits, which lists the SRAM pins
# too, worst slack first. It must reach a slack beyond the margin of its
# largest limit, or more pins may lie inside the margin. Each row is a pin,
# its limit and its value, with a driver's fanout counted without diodes.
proc near_limit_pins {check margin} {
  set count 5000
  sta::redirect_string_begin
  report_check_types -$check -max_count $count -digits 5
  set text [sta::redirect_string_end]
  set rows 0
  set found {}
  set header 0
  set largest_limit 0.0
  set last_slack 0.0
  foreach line [split $text \n] {
    if {[regexp {^\s*$} $line] || [regexp {^-+$} $line]} continue
    if {$line eq [string map {_ { }} $check]} {
      set header 1
      continue
    }
    if {[regexp {^Pin\s+Limit\s+\S+\s+Slack$} $line]} continue
    # A fanout row that misses gives no slack, only (VIOLATED)
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)(\s+(-?[0-9.]+))?(\s+\((VIOLATED|MET)\))?$} $line -> pin limit value - slack]} {
      error "limits: unparsed line in the $check report: $line"
    }
    if {$slack eq {}} {
      if {$check ne "max_fanout"} {
        error "limits: no slack in the $check report: $line"
      }
      set slack [expr {$limit - $value}]
    }
    incr rows
    set last_slack $slack
    set largest_limit [expr {max($largest_limit, $limit)}]
    if {$check eq "max_fanout" && $value > $limit} {
      set value [logic_fanout $pin]
    }
    if {$value > $limit * (1.0 - $margin)} {
      lappend found [list $pin $limit $value]
    }
  }
  if {!$header} {
    error "limits: no $check section in the report"
  }
  if {$rows == $count && $last_slack < $margin * $largest_limit} {
    error "limits: the $count worst pins by $check slack end inside the margin, so more may be near the limit"
  }
  return [list $rows $found]
}
