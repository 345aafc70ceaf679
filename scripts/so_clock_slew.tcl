# Clock tree slew, one corner and one mode

foreach name {SO_DB SO_CORNER SO_MODE SO_SDC SO_LIMITS SO_REPORTS} {
  if {![info exists ::env($name)]} {
    puts "so_clock_slew: $name is not set"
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
    puts "so_clock_slew: unknown corner $corner"
    exit 1
  }
}
lassign $views cells sram_corner
read_liberty $platform/lib/$cells.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram_lib/${sram}_$sram_corner.lib
}
if {[info exists ::env(SO_MACRO_LIB)] && $::env(SO_MACRO_LIB) ne ""} {
  read_liberty $::env(SO_MACRO_LIB)
}
read_db $::env(SO_DB)
set block [ord::get_db_block]
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(SO_SDC)

# Walk each clock from its port to the register and macro clock pins
# A clock gate passes the clock from CLK to GCLK. Any other cell that is not
# a flop, a latch or a macro passes it to all of its outputs.
proc walk_clock {port} {
  global block
  set tree_pins {}
  set sinks {}
  set nets {}
  set cells 0
  set queue [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(s?df|dl)} $master]} {
        lappend sinks $pin
        continue
      }
      if {[regexp {^sg13g2_s?lgcp} $master]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        lappend tree_pins $pin "[$inst getName]/GCLK"
        lappend queue [[$inst findITerm GCLK] getNet]
        incr cells
        continue
      }
      lappend tree_pins $pin
      incr cells
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend tree_pins "[$inst getName]/[[$output getMTerm] getName]"
          lappend queue [$output getNet]
        }
      }
    }
    lappend nets [list [$net getName] $loads]
  }
  return [list $tree_pins $sinks $nets $cells]
}

# Limits by clock, as the level's constraints set them
set limits [dict create {*}$::env(SO_LIMITS)]
set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clocks [get_full_name $clock] [get_full_name $source]
  }
}
if {![llength $clocks]} {
  puts "so_clock_slew: $mode sets no clock"
  exit 1
}

# Refuse a database without a tree
# The tree builder keeps every clock net within the fanout limit of 8, so a
# net with more than 16 loads means that no tree was built there.
set networks {}
foreach {clock port} $clocks {
  if {[$block findBTerm $port] eq "NULL"} {
    puts "so_clock_slew: $clock starts at $port, which is no port of the block"
    exit 1
  }
  lassign [walk_clock $port] tree_pins sinks nets cells
  set widest [lindex [lsort -integer -decreasing -index 1 $nets] 0]
  puts "so_clock_slew: $corner $mode: $clock from $port: [llength $sinks] clock pins, $cells tree cells, widest net [lindex $widest 0] with [lindex $widest 1] loads"
  if {![llength $sinks]} {
    puts "so_clock_slew: no clock tree: $clock reaches no clock pin"
    exit 3
  }
  if {$cells == 0 || [lindex $widest 1] > 16} {
    puts "so_clock_slew: no clock tree: $clock has $cells tree cells and net [lindex $widest 0] drives [lindex $widest 1] pins"
    exit 3
  }
  dict set networks $clock [concat $tree_pins $sinks]
}

if {![dict size $limits]} {
  puts "so_clock_slew: RESULT corner $corner mode $mode tree built, no limit to check"
  exit 0
}

# Parasitics: the given SPEF, else extracted from routing, else estimated
if {[info exists ::env(SO_SPEF)] && $::env(SO_SPEF) ne ""} {
  read_spef $::env(SO_SPEF)
  set parasitics "read from $::env(SO_SPEF)"
} else {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    define_process_corner -ext_model_index 0 $platform/IHP_rcx_patterns.rules
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    set parasitics "extracted with the platform's rules"
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement, as the database is not routed"
  }
}
puts "so_clock_slew: $corner $mode: parasitics $parasitics"
set_propagated_clock [all_clocks]

# Read the slew at every pin of each tree
set report [open $reports/slews.txt w]
set checked 0
set over 0
set worst_ratio 0.0
set worst ""
foreach {clock pins} $networks {
  if {[dict exists $limits $clock]} {
    set limit [dict get $limits $clock]
  } elseif {[dict exists $limits *]} {
    set limit [dict get $limits *]
  } else {
    puts "so_clock_slew: $corner $mode: no clock-path slew limit for $clock"
    continue
  }
  foreach name [lsort -unique $pins] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      puts "so_clock_slew: pin $name of the tree is unknown to the timer"
      exit 1
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || ![string is double $slew]} {
      puts "so_clock_slew: no slew at $name"
      exit 1
    }
    incr checked
    puts $report [format "%-8s %8.3f %8.3f %s" $clock $slew $limit $name]
    if {$slew > $limit} {
      incr over
      if {$over <= 20} {
        puts [format "so_clock_slew: over  %s %.3f ns, limit %.3f ns (%s)" $name $slew $limit $clock]
      }
    }
    if {$slew / $limit > $worst_ratio} {
      set worst_ratio [expr {$slew / $limit}]
      set worst [format "%.3f ns at %s (limit %.3f)" $slew $name $limit]
    }
  }
}
close $report
if {$checked == 0} {
  puts "so_clock_slew: $corner $mode: no clock has a limit"
  exit 1
}
puts "so_clock_slew: RESULT corner $corner mode $mode pins $checked over $over worst $worst"
