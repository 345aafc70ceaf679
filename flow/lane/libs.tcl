# Lane libraries and corners

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set lane_srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
# Keep-out around the SRAMs, for the floorplan and the grid
set macro_halo 10.0

set lane_build build/menard_lane
if {[info exists ::env(LANE_BUILD)]} {
  set lane_build $::env(LANE_BUILD)
}
set_thread_count [expr {[info exists ::env(LANE_THREADS)] ? $::env(LANE_THREADS) : 4}]

# Corners
# The kit has no SRAM view at fast_1p32V_m40C, so the fast corner reads m55C.
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set lane_corners {slow fast}
if {[info exists ::env(LANE_CORNERS)]} {
  set lane_corners $::env(LANE_CORNERS)
}

# Read Liberty
define_corners {*}$lane_corners
foreach corner $lane_corners {
  lassign [dict get $corner_views $corner] cells sram_corner
  read_liberty -corner $corner $platform_dir/lib/$cells.lib
  foreach sram $lane_srams {
    read_liberty -corner $corner $sram_dir/lib/${sram}_$sram_corner.lib
  }
}

# Read constraints
# Any warning while the SDC is read, such as a name that matches nothing,
# stops the flow.
proc read_constraints {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    error "constraints: $file failed: $message"
  }
  if {[regexp {WARNING|ERROR} $output]} {
    error "constraints: $file gave warnings"
  }
}

# Check constraints
# Every endpoint must be constrained and every clock must reach its registers.
proc check_constraints {stage} {
  utl::teeStringBegin
  check_setup -verbose
  set output [utl::teeStringEnd]
  if {[regexp -line {^(Warning|\[WARNING).*} $output line]} {
    error "$stage: check_setup failed: $line"
  }
}

# Check the macros
# Every macro must be placed and fixed, inside the core, on the manufacturing
# grid and clear of the others.
proc check_macros {stage} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {![llength $macros]} {
    error "$stage: no macros found"
  }
  foreach inst $macros {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "$stage: macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "$stage: macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      error "$stage: macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "$stage: macro $name overlaps [$other getName]"
      }
    }
  }
  puts "$stage: [llength $macros] macros placed, inside the core, on grid and apart"
}

# Check the supply connections
# Every supply pin of every instance must sit on VDD or VSS, and the grid must
# reach it. Before placement the grid check leaves the cells out.
proc check_supply {stage {before_placement 0}} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$term getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend open "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "$stage: [llength $open] supply pins off VDD and VSS, first [lindex $open 0]"
  }
  set scope [expr {$before_placement ? "-floorplanning" : ""}]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$scope} message]} {
      error "$stage: grid check on $net failed: $message"
    }
  }
  puts "$stage: every supply pin is on VDD or VSS and the grid is connected"
}
