# Slack through the lane pins

foreach name {SO_LEVEL SO_CORNER SO_MODE SO_SDC SO_TOP_NETLIST SO_TOP_SPEF SO_TREE SO_REPORTS} {
  if {![info exists ::env($name)]} {
    puts "so_flat: $name is not set"
    exit 1
  }
}
set level $::env(SO_LEVEL)

if {$level eq "flat"} {
  source [file dirname [info script]]/so_flat.tcl
} elseif {$level eq "views"} {
  set corner $::env(SO_CORNER)
  set mode $::env(SO_MODE)
  set reports $::env(SO_REPORTS)
  file mkdir $reports

  # Read the corner's views, the lane's own among them
  # The kit has no SRAM view at fast_1p32V_m40C, so the fast corner reads m55C.
  switch $corner {
    slow { set views {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} }
    fast { set views {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C} }
    default {
      puts "so_flat: unknown corner $corner"
      exit 1
    }
  }
  lassign $views cells sram_corner
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells.lib
  foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
  }
  if {![info exists ::env(SO_LANE_VIEW)] || ![file exists $::env(SO_LANE_VIEW)]} {
    puts "so_flat: the lane view (SO_LANE_VIEW) is missing"
    exit 1
  }
  read_liberty $::env(SO_LANE_VIEW)
  puts "so_flat: $corner $mode: lane view $::env(SO_LANE_VIEW)"

  # Link the top with the lanes as macros
  read_verilog $::env(SO_TOP_NETLIST)
  link_design menard_top
  set lanes [lsort [lmap cell [get_cells -filter "ref_name == menard_lane" *] {get_full_name $cell}]]
  if {[llength $lanes] != 4} {
    puts "so_flat: expected four lane instances, found [llength $lanes]"
    exit 1
  }
  if {[[[get_cells [lindex $lanes 0]] liberty_cell] name] ne "menard_lane"} {
    puts "so_flat: the lanes are not linked to the lane view"
    exit 1
  }

  # Read the top's parasitics around the constraints
  # As in the flat session, the SDC's loads count only once the SPEF is read
  # again after them, so timing is updated before the constraints.
  read_spef $::env(SO_TOP_SPEF)
  sta::worst_slack_cmd max
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built $::env(SO_TREE)
  read_sdc $::env(SO_SDC)
  if {$::env(SO_TREE)} {
    set_propagated_clock [all_clocks]
  }
  read_spef $::env(SO_TOP_SPEF)

  # Count loaded nets without parasitics
  report_parasitic_annotation -report_unannotated > $reports/annotation.txt
  set unannotated 0
  set listed 0
  foreach line [split [read [open $reports/annotation.txt]] "\n"] {
    if {[regexp {Found (\d+) (?:partially )?unannotated drivers} $line]} {
      incr listed
      continue
    }
    if {![regexp {^ (\S.*)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {![llength $net]} continue
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads} {
      incr unannotated
      puts "so_flat: unannotated driver $name on net [get_full_name $net] with $loads loads"
    }
  }
  if {$listed == 0} {
    puts "so_flat: could not read the annotation report $reports/annotation.txt"
    exit 1
  }

  # Report setup and hold
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/setup.txt
  report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/hold.txt
  puts [format "so_flat: RESULT corner %s mode %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f unannotated %d" \
    $corner $mode [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}] $unannotated]
} else {
  puts "so_flat: unknown level $level"
  exit 1
}

# Lane pin classes
# Every port of the lane but its clock, reset and scan controls, which carry
# no data in either mode.
set classes {
  pix_in    {pix_data[*] pix_valid}
  pix_ready {pix_ready}
  cfg       {cfg_valid cfg_addr[*] cfg_data[*]}
  ctl       {ctl_*}
  code_ready {code_ready}
  code_out  {code_data[*] code_valid code_last}
  sts       {sts_*}
  scan_in   {scan_in[*]}
  scan_out  {scan_out[*]}
  lane_id   {lane_id[*]}
}
set lanes [lsort [lmap cell [get_cells -filter "ref_name == menard_lane" *] {get_full_name $cell}]]

# Tell whether a lane pin is held constant
# A hierarchical pin has no timing node, so the value is read on a leaf pin
# of its net.
proc constant {pin} {
  if {![$pin is_hierarchical]} {
    return [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
  }
  foreach leaf [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    if {![$leaf is_hierarchical]} {
      return [expr {[sta::pin_sim_logic_value $leaf] in {0 1}}]
    }
  }
  return 0
}

set table [open $reports/pins.txt w]
puts $table "PINS_BEGIN level $level corner $::env(SO_CORNER) mode $::env(SO_MODE)"
file delete $reports/pins_setup.txt $reports/pins_hold.txt
foreach {class patterns} $classes {
  set pins {}
  foreach lane $lanes {
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $lane/$pattern]
    }
  }
  if {![llength $pins]} {
    puts "so_flat: class $class matches no lane pin"
    exit 1
  }

  # Skip a class that is tied off at every lane
  set held [llength [lsearch -all -inline [lmap pin $pins {constant $pin}] 1]]
  if {$held == [llength $pins]} {
    foreach check {setup hold} {
      puts $table "PINS $class $check tied [llength $pins] 0 - -"
    }
    continue
  }

  # Find the worst path through the class and count the failing endpoints
  foreach {check side} {setup max hold min} {
    set worst ""
    foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
      }
    }
    if {$worst eq ""} {
      puts $table "PINS $class $check none [llength $pins] 0 - -"
      continue
    }
    set failing 0
    foreach end [find_timing_paths -through $pins -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
      if {[get_property $end slack] < 0} {
        incr failing
      }
    }
    puts $table [format "PINS %s %s %.4f %d %d %s %s" $class $check $worst [llength $pins] $failing $start $finish]
    report_checks -through $pins -path_delay $side -format full_clock_expanded -fields {slew cap} -digits 4 >> $reports/pins_$check.txt
  }
}
puts $table "PINS_END [expr {[llength $classes] / 2}] classes"
close $table
puts "so_flat: lane pin classes written to $reports/pins.txt"
