# Top libraries and corners

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set buffer_sram RM_IHPSG13_2P_512x32_c2_bm_bist
set build $::env(TOP_BUILD)

# Timing views
# The kit has no SRAM view at fast_1p32V_m40C, so the fast corner reads m55C.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_views/lib/${buffer_sram}_slow_1p08V_125C.lib
read_liberty -corner slow $::env(TOP_LANE_SLOW_LIB)
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_views/lib/${buffer_sram}_fast_1p32V_m55C.lib
read_liberty -corner fast $::env(TOP_LANE_FAST_LIB)

# Cells the repairs leave alone
proc set_top_dont_use {} {
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}
}

# Wire parasitics
# The platform's layer capacitances come from other designs, and on the routed
# top of run T16 they fell short of the extraction: a least-squares fit of each
# net's extracted capacitance to its routed length per layer (13,639 signal
# nets of 20 um or more, median misfit 11%) gave 0.152, 0.206, 0.167 and
# 0.207 fF/um on Metal2 to Metal5, where the platform has 0.169, 0.183, 0.166
# and 0.086. Metal5 runs between the grid's straps here. The clock nets fitted
# 0.148, 0.205, 0.189 and 0.169 fF/um. The global route had thus read setup
# -0.01 ns where the extraction read -0.97 ns, and a net the global route
# gave 88 fF carried 207 fF. Each layer takes the larger of the two fits, and
# the per-micron figures for placement are the fits' length-weighted means
# (0.194 fF/um for signals, 0.190 for clocks). Sign-off times the slow corner
# with 1.12 times the extracted capacitance and the fast corner with 0.88
# times, and so does the estimate here. TopMetal1 carries too few nets to fit
# and keeps its rule-deck figure; resistance stays the platform's.
proc set_wire_parasitics {} {
  global platform
  source $platform/setRC.tcl
  set capacitance {Metal2 1.52E-04 Metal3 2.06E-04 Metal4 1.89E-04 Metal5 2.07E-04 TopMetal1 1.11E-04 TopMetal2 9.0E-05}
  set resistance {Metal2 2.53519E-03 Metal3 1.54329E-03 Metal4 6.31424E-04 Metal5 6.84051E-04 TopMetal1 1.28E-05 TopMetal2 7.25E-06}
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10 -corner $corner
    dict for {layer cap} $capacitance {
      set_layer_rc -layer $layer -resistance [dict get $resistance $layer] \
        -capacitance [expr {$cap * $scale}] -corner $corner
    }
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.94E-04 * $scale}] -corner $corner
    set_wire_rc -clock -resistance 2.48603E-03 -capacitance [expr {1.90E-04 * $scale}] -corner $corner
  }
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
}

# The pixel port buffers and their nets
# Each pixel port has one buffer in the rows above the lanes, between the pin
# and the lane's pin. The repairs leave the buffers and both nets alone:
# before the band existed, hold repair strung the pixel nets down through
# the lanes to buffers in the strip.
proc pixel_port_buffers {} {
  set block [ord::get_db_block]
  set buffers {}
  foreach bterm [$block getBTerms] {
    if {![string match pix_* [$bterm getName]]} continue
    set net [$bterm getNet]
    set found {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
      error "[$bterm getName] meets [llength $found] buffers, not one"
    }
    lappend buffers [lindex $found 0]
  }
  if {[llength $buffers] != 40} {
    error "found [llength $buffers] pixel port buffers, not 40"
  }
  return $buffers
}

proc keep_pixel_ports {} {
  foreach inst [pixel_port_buffers] {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

# Timing figures of a stage
proc report_stage {stage} {
  global build
  set report $build/reports/${stage}_timing.txt
  report_tns > $report
  report_wns >> $report
  report_worst_slack -max -digits 3 >> $report
  report_worst_slack -min -digits 3 >> $report
  report_checks -path_delay max -sort_by_slack -group_path_count 30 -format end >> $report
  report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $report
  report_checks -path_delay min -sort_by_slack -group_path_count 30 -format end >> $report
  report_checks -path_delay min -sort_by_slack -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
  puts [format "%s: setup %.3f ns, TNS %.2f ns, hold %.3f ns" $stage \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}]]
}

# Lane clock insertion delay at a corner
# The view gives the earliest and latest of the lane's own flops behind its
# clock pin; the midway point stands for them all unless the latest is asked.
proc lane_insertion_delay {corner {which middle}} {
  set file [open $::env([dict get {slow TOP_LANE_SLOW_LIB fast TOP_LANE_FAST_LIB} $corner])]
  set text [read $file]
  close $file
  set delays {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {%s\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $type]
    if {![regexp $pattern $text -> delay]} {
      error "no $type in the lane's $corner view"
    }
    lappend delays $delay
  }
  if {$which eq "latest"} {
    return [expr {[lindex $delays 1] * 1e-9}]
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2 * 1e-9}]
}

# Clock arrivals at the top flops, the lanes and the buffer banks
# A lane's own flops sit behind its clock pin by its insertion delay.
proc report_clock_arrivals {stage} {
  global build
  lassign [::clock_arrival::measure core_clk] name registers means
  set report [open $build/reports/${stage}_clock.txt w]
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $registers { lappend times [dict get $corners $corner] }
    set line [format "%s: %s top flops %.3f to %.3f ns, mean %.3f ns, %d flops" $stage $corner \
      [expr {[tcl::mathfunc::min {*}$times] * 1e9}] [expr {[tcl::mathfunc::max {*}$times] * 1e9}] \
      [expr {[dict get $means $corner] * 1e9}] [llength $times]]
    puts $line
    puts $report $line
    # Profile along the strip, every 400 um
    set bins {}
    dict for {pin corners} $registers {
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
      dict lappend bins [expr {int($x / [ord::microns_to_dbu 400])}] [dict get $corners $corner]
    }
    foreach bin [lsort -integer [dict keys $bins]] {
      set times [dict get $bins $bin]
      puts $report [format "  %s x %4d to %4d um: %4d flops, %.3f to %.3f ns, mean %.3f ns" $corner \
        [expr {$bin * 400}] [expr {$bin * 400 + 400}] [llength $times] [expr {[tcl::mathfunc::min {*}$times] * 1e9}] \
        [expr {[tcl::mathfunc::max {*}$times] * 1e9}] [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9}]]
    }
    foreach pin [concat [get_pins u_lane*/core_clk] [get_pins u_buffer/*/u_sram/?_CLK]] {
      set name [get_full_name $pin]
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $arrivals core_clk]} continue
      set arrival [dict get $arrivals core_clk $corner]
      if {[string match u_lane* $name]} {
        set line [format "%s: %s %s %.3f ns, lane flops %.3f ns" $stage $corner $name [expr {$arrival * 1e9}] \
          [expr {($arrival + [lane_insertion_delay $corner]) * 1e9}]]
      } else {
        set line [format "%s: %s %s %.3f ns, %.3f ns ahead of the mean" $stage $corner $name [expr {$arrival * 1e9}] \
          [expr {([dict get $means $corner] - $arrival) * 1e9}]]
      }
      puts $line
      puts $report $line
    }
  }
  close $report
}
