# Lane floorplan

source [file dirname [info script]]/libs.tcl

# Read the netlist
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach sram $lane_srams {
  read_lef $sram_dir/lef/$sram.lef
}
read_verilog $lane_build/1_synth.v
link_design menard_lane
read_constraints constraints/menard_lane.sdc

# Strip synthesis buffers
proc count_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
puts "floorplan: [count_buffers] buffers from synthesis"
remove_buffers
puts "floorplan: [count_buffers] buffers left"

# Give every tie load its own tie cell
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 2.0 $library/$cell/$port
}

# Outline
# The core gives the scan netlist 52% of the area outside macros and halos,
# with four lanes and the 315 um top strip making an 8:1 die. Rows are 3.78 um
# and sites 0.48 um, and the core keeps one row free at the north and south
# edges and ten sites at the ends, for the pins.
set die_width 1643.04
set die_height 521.64
set core_left 4.80
set core_bottom 3.78
set core_right [expr {$die_width - 4.80}]
set core_top [expr {$die_height - 3.78}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# Routing tracks
# Metal1 to Metal5 share a 0.48 um grid across and 0.42 um along the rows, so
# every cell pin lands on a track.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Find the memories
set block [ord::get_db_block]
proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}
set previous_store [instances_of $block RM_IHPSG13_1P_512x64_c2_bm_bist]
set tables [instances_of $block RM_IHPSG13_2P_256x32_c2_bm_bist]
if {[llength $previous_store] != 1 || [llength $tables] != 2} {
  error "floorplan: expected one previous-frame SRAM and two context tables"
}
foreach table $tables {
  switch -glob [$table getName] {
    *zero* { set zero_table $table }
    *greater* { set greater_table $table }
  }
}
if {![info exists zero_table] || ![info exists greater_table]} {
  error "floorplan: context tables not found by name"
}

# Place the previous-frame SRAM
# It sits against the north edge, centred, with its pins facing the logic band.
set dbu [$block getDbUnitsPerMicron]
set store_master [$previous_store getMaster]
set store_width [expr {[$store_master getWidth] / double($dbu)}]
set store_height [expr {[$store_master getHeight] / double($dbu)}]
set store_x [expr {0.48 * round(($die_width - $store_width) / 2 / 0.48)}]
set store_y [expr {$core_top - $store_height}]
place_macro -macro_name [$previous_store getName] -location [list $store_x $store_y] -orientation R0

# Place the context tables
# Both lie against the south edge, mirrored so that their pins face north.
set table_master [$zero_table getMaster]
set table_width [expr {[$table_master getWidth] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]
place_macro -macro_name [$zero_table getName] -location [list $core_left $core_bottom] -orientation MX
set east_x [expr {0.48 * floor(($core_right - $table_width) / 0.48)}]
place_macro -macro_name [$greater_table getName] -location [list $east_x $core_bottom] -orientation MX

# Keep cells out of the halos
# IHP has no tap or endcap cells, so the rows are only cut around the SRAMs.
# The halos themselves are recorded after the power grid, since pdngen drops
# the core vias on the first rail beside an instance halo.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pixel pins
# They enter beside the north SRAM on its west side.
proc place_edge_pins {names edge start pitch} {
  global die_height
  set y [expr {$edge eq "north" ? $die_height - 0.5 : 0.5}]
  set x $start
  foreach name $names {
    place_pin -pin_name $name -layer Metal2 -location [list $x $y] -pin_size {0.26 1.0}
    set x [expr {$x + $pitch}]
  }
}
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
set pixel_pins [concat [bus pix_data 8] pix_valid pix_ready]
set pixel_start [expr {$store_x - $macro_halo - 2.4 - 1.92 * [llength $pixel_pins]}]
place_edge_pins $pixel_pins north [expr {0.48 * round($pixel_start / 0.48)}] 1.92

# South pins
# Control enters at the west of the gap, beside the configuration registers,
# and the code port leaves at the east, beside the packer. Clock and reset sit
# near the middle.
set south_pins [concat \
  cfg_valid [bus cfg_addr 5] [bus cfg_data 24] [bus lane_id 2] \
  ctl_start ctl_hold ctl_limit_en [bus ctl_limit 16] \
  [bus sts_frames 16] sts_held \
  test_mode scan_en core_rst_n core_clk [bus scan_in 4] [bus scan_out 4] \
  code_ready code_valid code_last [bus code_data 32]]
set gap_left [expr {$core_left + $table_width}]
set gap_right $east_x
set pin_pitch 1.44
set south_span [expr {$pin_pitch * ([llength $south_pins] - 1)}]
set south_start [expr {0.48 * round(($gap_left + $gap_right - $south_span) / 2 / 0.48)}]
if {$south_start < $gap_left + $macro_halo || $south_start + $south_span > $gap_right - $macro_halo} {
  error "floorplan: south pins do not fit between the context tables"
}
place_edge_pins $south_pins south $south_start $pin_pitch

# Check the floorplan
check_macros floorplan
set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: unplaced pins $unplaced"
}
puts "floorplan: die $die_width x $die_height um"
foreach inst [list $previous_store $zero_table $greater_table] {
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at (%.2f %.2f) to (%.2f %.2f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
report_design_area
check_constraints floorplan

write_db $lane_build/2_1_floorplan.odb
