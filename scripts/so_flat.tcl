# Flat timing session, one corner and one mode

foreach name {SO_CORNER SO_MODE SO_SDC SO_TOP_NETLIST SO_LANE_NETLIST SO_TOP_SPEF SO_LANE_SPEF SO_TREE SO_REPORTS} {
  if {![info exists ::env($name)]} {
    puts "so_flat: $name is not set"
    exit 1
  }
}
set corner $::env(SO_CORNER)
set mode $::env(SO_MODE)
set reports $::env(SO_REPORTS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
file mkdir $reports

# Read the corner's views
# The kit has no SRAM view at fast_1p32V_m40C, so the fast corner reads m55C.
switch $corner {
  slow { set views {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} }
  fast { set views {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C} }
  typ  { set views {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} }
  default {
    puts "so_flat: unknown corner $corner"
    exit 1
  }
}
lassign $views cells sram_corner
read_liberty $platform/lib/$cells.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram_lib/${sram}_$sram_corner.lib
}

# Link both levels, one lane definition for four instances
read_verilog $::env(SO_LANE_NETLIST)
read_verilog $::env(SO_TOP_NETLIST)
link_design menard_top
set lanes {}
foreach cell [get_cells -filter "ref_name == menard_lane" *] {
  lappend lanes [get_full_name $cell]
}
set lanes [lsort $lanes]
puts "so_flat: $corner $mode: linked menard_top with [llength $lanes] lanes: $lanes"
if {[llength $lanes] != 4} {
  puts "so_flat: expected four lane instances"
  exit 1
}

# Read the parasitics of each level
proc read_parasitics {lanes} {
  read_spef $::env(SO_TOP_SPEF)
  foreach lane $lanes {
    read_spef -path $lane $::env(SO_LANE_SPEF)
  }
}
read_parasitics $lanes

# Wire capacitance of a sample of nets of both levels
proc sample_wires {lanes} {
  set sample {}
  foreach net [concat [lrange [get_nets *] 0 199] [lrange [get_nets [lindex $lanes 0]/*] 0 199]] {
    sta::redirect_string_begin
    report_net -digits 5 [get_full_name $net]
    set text [sta::redirect_string_end]
    if {[regexp {Wire capacitance: (\S+)} $text -> wire]} {
      lappend sample [get_full_name $net] [tcl::mathfunc::max {*}[regexp -all -inline {[0-9.]+(?:e-?\d+)?} $wire]]
    }
  }
  return $sample
}

# Read the mode's constraints
# The SDC's loads count only once the SPEF is read again after them. Read
# back to back, without a timing update between, this sta adds the second
# reading's wire capacitance to the first, so timing is updated before the
# constraints and a sample of nets is compared across the second reading.
sta::worst_slack_cmd max
set wires_before [sample_wires $lanes]
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built $::env(SO_TREE)
read_sdc $::env(SO_SDC)
if {$::env(SO_TREE)} {
  set_propagated_clock [all_clocks]
}
read_parasitics $lanes
set wires_after [sample_wires $lanes]
if {![llength $wires_before] || $wires_before ne $wires_after} {
  foreach {net before} $wires_before {net_after after} $wires_after {
    if {abs($before - $after) > 1e-6} {
      puts "so_flat: wire capacitance of $net changed from $before to $after pF when the parasitics were read again"
      exit 1
    }
  }
  puts "so_flat: no net sampled for the second reading"
  exit 1
}
puts "so_flat: $corner $mode: parasitics read, [expr {[llength $wires_after] / 2}] sampled nets unchanged by the second reading"

# Count loaded nets without parasitics
# Unloaded drivers (open SRAM outputs, unused inputs) carry no SPEF net and
# are not counted.
report_parasitic_annotation -report_unannotated > $reports/annotation.txt
set unannotated {}
set listed 0
foreach line [split [read [open $reports/annotation.txt]] "\n"] {
  if {[regexp {Found (\d+) (?:partially )?unannotated drivers} $line -> count]} {
    incr listed
    continue
  }
  if {![regexp {^ (\S.*)$} $line -> name]} continue
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    puts "so_flat: unannotated driver $name is neither a pin nor a port"
    exit 1
  }
  if {![llength $net]} continue
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$loads} {
    lappend unannotated $name
    puts "so_flat: unannotated driver $name on net [get_full_name $net] with $loads loads"
  }
}
if {$listed == 0} {
  puts "so_flat: could not read the annotation report $reports/annotation.txt"
  exit 1
}
set unannotated [llength $unannotated]

# Report setup and hold
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/hold.txt
report_check_types -violators -digits 3 > $reports/violators.txt
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
set ns [expr {1e9}]
puts [format "so_flat: RESULT corner %s mode %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f unannotated %d" \
  $corner $mode [expr {$setup * $ns}] [expr {$setup_tns * $ns}] [expr {$hold * $ns}] [expr {$hold_tns * $ns}] $unannotated]

# Clock arrival at the flops of each level
# Written only for a built tree, for the figures of both levels together.
if {$::env(SO_TREE)} {
  set latency [open $reports/clock.txt w]
  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      if {![string match sg13g2_*df* [[[$pin instance] cell] name]]} continue
      set level [expr {[regexp {^u_lane[0-9]+/} [get_full_name $pin]] ? "lanes" : "top"}]
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || ![string is double $arrival]} {
        puts "so_flat: no clock arrival at [get_full_name $pin]"
        exit 1
      }
      dict lappend arrivals $level $arrival
      dict lappend arrivals all $arrival
    }
    dict for {level values} $arrivals {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $latency [format "LATENCY %s %s %d %.4f %.4f %.4f" [get_full_name $clock] $level [llength $values] \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
    }
  }
  close $latency
  puts "so_flat: clock arrivals written to $reports/clock.txt"
}
