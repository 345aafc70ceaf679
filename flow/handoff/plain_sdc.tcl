# Plain SDC for the hand-off

lassign $argv constraints output title settings references sdc_library

set file [open $constraints]
set lines [split [read $file] \n]
close $file

# Evaluate the constraints as sign-off does
# Every SDC command is recorded with its words, and every object query
# stands for its own text, so that loops, conditions and variables come out
# as the commands that sign-off ran.
set commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_clock_sense set_timing_derate set_case_analysis
  set_driving_cell set_input_transition set_load set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
  set_max_transition set_max_capacitance set_max_fanout set_operating_conditions group_path
}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers}
set objects {}
set recorded {}
set clocks {}

proc query {command args} {
  set handle "@[dict size $::objects]@"
  dict set ::objects $handle "\[[list $command {*}$args]\]"
  return $handle
}

proc record {frame command args} {
  if {[dict get $frame type] ne "source" || [file normalize [dict get $frame file]] ne [file normalize $::constraints]} {
    error "$command is not called from $::constraints itself"
  }
  if {$command in {create_clock create_generated_clock} && [set at [lsearch -exact $args -name]] >= 0} {
    lappend ::clocks [lindex $args $at+1]
  }
  lappend ::recorded [list [dict get $frame line] $command $args]
  return ""
}

# The sign-off command's sdc.tcl is left out, and its arrival becomes a
# reference pin
proc sourced {frame path} {
  if {$path ne $::sdc_library} {
    error "line [dict get $frame line] sources $path, which the hand-off cannot carry"
  }
}

proc arrival {clock} {
  if {![dict exists $::references $clock]} {
    error "sign-off named no reference register for $clock"
  }
  return [list -clock $clock -reference_pin [query get_pins [dict get $::references $clock]]]
}

set child [interp create]
foreach command $commands {
  interp alias $child ::record_$command {} record
  interp eval $child [list proc $command args "::record_$command \[info frame -1\] $command {*}\$args"]
}
foreach command $queries {
  interp alias $child $command {} query $command
}
interp alias $child ::sourced {} sourced
interp eval $child {
  rename source ::real_source
  proc source {path} { ::sourced [info frame -1] $path }
}
interp alias $child at_mean_arrival {} arrival
dict for {name value} $settings {
  interp eval $child [list set ::$name $value]
  set ::env($name) $value
}
interp eval $child [list ::real_source $constraints]
if {![llength $recorded]} {
  error "$constraints gave no SDC command"
}

# Spell out one word of a command
proc word {value} {
  set handles [regexp -all -inline {@[0-9]+@} $value]
  if {![llength $handles]} {
    return [list $value]
  }
  if {[llength $value] != [llength $handles]} {
    error "'$value' mixes objects and other words"
  }
  set texts [lmap handle $value { dict get $::objects $handle }]
  return [expr {[llength $texts] == 1 ? [lindex $texts 0] : "\[list [join $texts]\]"}]
}

proc comment {number} {
  regexp {^\s*#} [lindex $::lines [expr {$number - 1}]]
}

proc blank {number} {
  expr {$number < 1 || [string trim [lindex $::lines [expr {$number - 1}]]] eq ""}
}

# Comment lines directly above a command, past the lines that open its block
proc above {number} {
  set at [expr {$number - 1}]
  while {!([blank $at]) && ![comment $at] && [regexp {\{\s*$} [lindex $::lines [expr {$at - 1}]]]} {
    incr at -1
  }
  set found {}
  while {$at >= 1 && [comment $at]} {
    set found [linsert $found 0 $at]
    incr at -1
  }
  return $found
}

# Write each command under the comments that explain it in the source
set text [list "# $title" \
  "# Written by make handoff from $constraints, evaluated as sign-off" \
  "# evaluates it. It reads no other file."]
if {[dict size $references]} {
  lappend text "# Port budgets count from the clock pin of the register nearest the mean" \
    "# clock arrival at this corner, as sign-off found it:"
  dict for {clock pin} $references {
    lappend text "# $clock at $pin"
  }
}
set paragraph 0
set written {}
foreach entry $recorded {
  lassign $entry number command arguments
  set start $number
  while {![blank [expr {$start - 1}]]} {
    incr start -1
  }
  if {$start != $paragraph} {
    lappend text ""
    set paragraph $start
    for {set at $start} {[comment $at]} {incr at} {
      lappend text [string trim [lindex $lines [expr {$at - 1}]]]
      dict set written $at 1
    }
  }
  foreach at [above $number] {
    if {![dict exists $written $at]} {
      lappend text [string trim [lindex $lines [expr {$at - 1}]]]
      dict set written $at 1
    }
  }
  lappend text [join [concat [list $command] [lmap value $arguments { word $value }]]]
}

# Add what sign-off sets after the constraints
# Recovery, removal and clock gating checks are switched on in the timer
# itself, which no SDC command does, so they are left to the session.
lappend text "" "# Clocks through the built tree, with on-chip variation" \
  "# Sign-off also times recovery, removal and clock gating checks, which" \
  "# are switched on in the timer rather than in SDC." \
  "set_propagated_clock [word [query get_clocks $clocks]]" \
  "set_operating_conditions -analysis_type on_chip_variation"

set file [open $output w]
puts $file [join $text \n]
close $file
puts "plain_sdc: $output from $constraints, [llength $recorded] commands"
