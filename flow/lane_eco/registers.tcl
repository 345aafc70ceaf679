# Lane ECO changed registers

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_lib $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set base_netlist $::env(LANE_ECO_BASE_NETLIST)
set eco_netlist $::env(LANE_ECO_NETLIST)
set work $::env(LANE_ECO_WORK)
set report_file $::env(LANE_ECO_REPORT)
set names_file $::env(LANE_ECO_NAMES)
file mkdir $work

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# Find the state-holding cells
# Flops, latches and clock gates are cut into ports, so that every register
# is compared on its own next-state function.
set library [read_text $cell_lib]
set cell_starts [regexp -all -inline -indices {\mcell\s*\(\s*"?\w+"?\s*\)} $library]
set sequential {}
for {set index 0} {$index < [llength $cell_starts]} {incr index} {
  set start [lindex $cell_starts $index 0]
  set end [expr {$index + 1 < [llength $cell_starts] ? [lindex $cell_starts $index+1 0] : [string length $library]}]
  set body [string range $library $start $end]
  regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $body -> cell
  if {[regexp {\m(ff|latch|statetable)\s*\(} $body]} {
    lappend sequential $cell
  }
}
puts "registers: [llength $sequential] state-holding cells in [file tail $cell_lib]"
if {[llength $sequential] == 0} {
  error "registers: no flops found in $cell_lib"
}

# List the modules that synthesis mapped differently
# The file paths in the source attributes differ between the copies, so they
# are left out.
proc module_bodies {file} {
  set bodies {}
  regsub -all {\(\* src = [^)]*\*\)} [read_text $file] {} text
  foreach body [split [string map {"\nendmodule" \x01} $text] \x01] {
    if {[regexp {\nmodule (\S+)} $body -> name]} {
      dict set bodies $name $body
    }
  }
  return $bodies
}
set base_modules [module_bodies $base_netlist]
set eco_modules [module_bodies $eco_netlist]
set remapped {}
dict for {name body} $eco_modules {
  if {![dict exists $base_modules $name] || [dict get $base_modules $name] ne $body} {
    lappend remapped [string trimleft $name \\]
  }
}
puts "registers: [llength $remapped] modules mapped differently"

# Read the cells as blackboxes
yosys read_liberty -lib $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
yosys read_liberty -lib $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
yosys read_liberty -lib $cell_lib
yosys design -save blackboxes

# Flatten both netlists
foreach {side netlist} [list base $base_netlist eco $eco_netlist] {
  yosys design -load blackboxes
  yosys read_verilog $netlist
  yosys hierarchy -check -top menard_lane
  yosys setattr -mod -unset keep_hierarchy *
  yosys flatten -separator /
  yosys hierarchy -top menard_lane
  yosys select menard_lane
  yosys write_verilog -noattr -noexpr -selected $work/${side}_flat.v
  yosys select -clear
}

# Name every register the same way in both
# Synthesis names most flops after their register with a suffix for the flop
# type, which may differ between the runs, and some only by a number. The
# suffix is dropped, and a numbered flop takes the name of its output net.
proc register_key {name output} {
  set local [lindex [split $name /] end]
  if {[regexp {^_[0-9]+_$} $local]} {
    set key [string map {{ } {}} [string trimleft $output \\]]
  } else {
    regsub {\$_[A-Z0-9_]+_$} $name {} key
  }
  return "$key\$reg"
}

foreach side {base eco} {
  set text [read_text $work/${side}_flat.v]
  set keyed {}
  set position 0
  set keys($side) {}
  foreach {whole type name pins} [regexp -all -inline -indices {\n  (\w+) (\\\S+|\w+) +\(([^;]*)\);} $text] {
    set cell [string range $text {*}$type]
    if {$cell ni $sequential} continue
    set instance [string trim [string trimleft [string range $text {*}$name] \\]]
    if {![regexp {\.Q\(([^)]*)\)} [string range $text {*}$pins] -> output]} {
      set output ""
    }
    set key [register_key $instance [string trim $output]]
    if {[dict exists $keys($side) $key]} {
      error "registers: $key names two registers of the $side netlist"
    }
    dict set keys($side) $key $instance
    append keyed [string range $text $position [lindex $name 0]-1] "\\$key"
    set position [expr {[lindex $name 1] + 1}]
  }
  append keyed [string range $text $position end]
  write_text $work/${side}_keyed.v $keyed
  puts "registers: [dict size $keys($side)] registers in the $side netlist"
}

# Compare the register sets
set only_base {}
set only_eco {}
dict for {key instance} $keys(base) {
  if {![dict exists $keys(eco) $key]} { lappend only_base $instance }
}
dict for {key instance} $keys(eco) {
  if {![dict exists $keys(base) $key]} { lappend only_eco $instance }
}
if {[llength $only_base] || [llength $only_eco]} {
  error "registers: [llength $only_base] registers only in the base ([lrange $only_base 0 4]), [llength $only_eco] only in the patched netlist ([lrange $only_eco 0 4]); this stage keeps the register set"
}

# Read cell functions
# Cells that Liberty gives a function become logic, and the state-holding ones
# stay blackboxes, so that flattening leaves them as instances to cut.
yosys design -reset
yosys read_liberty -lib $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
yosys read_liberty -lib $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
yosys read_liberty -lib $cell_lib
yosys read_liberty -ignore_miss_func $cell_lib
yosys blackbox {*}[lmap cell $sequential {string cat = $cell}]
yosys design -save functions

# Cut both netlists at their registers and macros
# Only ports keep their names, so each register input and output port is
# compared as a function of register outputs and input ports alone.
foreach side {base eco} {
  yosys design -load functions
  yosys read_verilog $work/${side}_keyed.v
  yosys hierarchy -check -top menard_lane
  yosys flatten
  yosys hierarchy -top menard_lane
  yosys rename -hide w:*
  yosys expose -evert menard_lane
  yosys hierarchy -top menard_lane
  yosys opt_clean
  yosys rename menard_lane $side
  yosys design -stash $side
}

# Prove each register input
yosys design -reset
yosys design -copy-from base -as base base
yosys design -copy-from eco -as eco eco
yosys equiv_make base eco equiv
yosys hierarchy -top equiv
yosys equiv_simple
yosys tee -q -o $work/equiv_status.txt equiv_status

# Collect the inputs that differ
set status [read_text $work/equiv_status.txt]
if {![regexp {Found (\d+) \$equiv cells} $status -> compared] ||
    ![regexp {Of those cells (\d+) are proven and (\d+) are unproven} $status -> proven unproven]} {
  error "registers: no summary in $work/equiv_status.txt"
}
set changed {}
foreach {line signal} [regexp -all -inline -line {^\s+Unproven \$equiv \S+ (\S+) \S+$} $status] {
  set signal [string trimleft $signal \\]
  regsub {_gold$} $signal {} signal
  if {[regexp {^(.*\$reg)\.(\w+)$} $signal -> key pin]} {
    lappend changed [list register [dict get $keys(base) $key] $pin [dict get $keys(eco) $key]]
  } elseif {[regexp {^(.*)\.(\w+)$} $signal -> instance pin]} {
    lappend changed [list macro $instance $pin $instance]
  } else {
    lappend changed [list port $signal - $signal]
  }
}
if {[llength $changed] != $unproven} {
  error "registers: read [llength $changed] of $unproven unproven points in $work/equiv_status.txt"
}

# Write the register names
# The ECO maps each register of the patched netlist to the one of the base,
# which the routed database holds under the base name.
set channel [open $names_file w]
puts $channel [list sequential $sequential]
dict for {key instance} $keys(eco) {
  puts $channel [list register $instance [dict get $keys(base) $key]]
}
close $channel

# Write the report
set channel [open $report_file w]
puts $channel "Registers of the base and the patched netlist"
puts $channel ""
puts $channel "base netlist     $base_netlist"
puts $channel "patched netlist  $eco_netlist"
puts $channel "registers        [dict size $keys(base)] in each, matched by name"
puts $channel "modules mapped differently by synthesis:"
foreach name $remapped {
  puts $channel "  $name"
}
puts $channel "inputs compared  $compared (register, clock gate and macro inputs and output ports)"
puts $channel "proven equal     $proven"
puts $channel "changed          $unproven"
puts $channel ""
foreach point $changed {
  lassign $point kind base_name pin eco_name
  puts $channel "changed $kind $base_name $pin $eco_name"
}
close $channel
puts "registers: $compared inputs compared, $proven proven equal, $unproven changed"
foreach point $changed {
  puts "registers: changed [lrange $point 0 2]"
}
