# Top floorplan

source flow/top/libs.tcl

# Read the netlist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$buffer_sram.lef
read_lef $::env(TOP_LANE_LEF)
read_verilog $build/1_synth.v
link_design menard_top
read_sdc $::env(TOP_SDC)

# Drop the buffers that ABC inserted; placement repair buffers what needs it
remove_buffers

# Find the lanes and buffer SRAMs
set block [ord::get_db_block]
set lanes {}
set banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    menard_lane { lappend lanes $inst }
    RM_IHPSG13_2P_512x32_c2_bm_bist { lappend banks $inst }
  }
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set lanes [lsort -command $by_name $lanes]
set banks [lsort -command $by_name $banks]
puts "floorplan: lanes [lmap inst $lanes {$inst getName}]"
puts "floorplan: buffer banks [lmap inst $banks {$inst getName}]"

# Size the outline from the lane
# Channels stay under 30 um and on the Metal2 pitch, so that every lane's pins
# fall on the same tracks.
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set channel 29.76
set margin_x 10.08
set margin_y 11.34
set row_height 3.78
set strip_height [expr {80 * $row_height}]
set lane_rows [expr {int(ceil($lane_height / $row_height - 1e-6))}]
set core_height [expr {$strip_height + $lane_rows * $row_height}]
set die_width [expr {2 * $margin_x + 4 * $lane_width + 3 * $channel}]
set die_height [expr {2 * $margin_y + $core_height}]
set strip_top [expr {$margin_y + $strip_height}]
set lane_top [expr {$strip_top + $lane_rows * $row_height}]
puts [format "floorplan: die %.2f x %.2f um, strip %.2f um, lanes %.2f x %.2f um" \
  $die_width $die_height $strip_height $lane_width $lane_height]

# One row above the lanes holds the pixel port buffers
# The lanes end 11.34 um below the north edge, and their pixel pins face it.
# The row starts two Metal1 tracks above the lane edge: abutting it, its lower
# rail reached 0.22 um into the lanes' Metal1 obstruction, which sign-off's
# routing check read as shorts (run T22). The core ends two rows above the
# lanes, so the power grid's straps, which end at the core, cover both rails.
set band_offset 0.84
set core_top [expr {$lane_top + 2 * $row_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] $core_top]

# Tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the lanes in one row along the north edge
set index 0
foreach inst $lanes {
  set x [expr {$margin_x + $index * ($lane_width + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $strip_top] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at (%.2f, %.2f)" [$inst getName] $x $strip_top]
  incr index
}

# Place the buffer banks against the south edge, mirrored so their pins face north
set bank_width [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_gap 200.0
set centre [expr {$die_width / 2}]
set west_x [expr {0.48 * round(($centre - $bank_gap / 2 - $bank_width) / 0.48)}]
set east_x [expr {0.48 * round(($centre + $bank_gap / 2) / 0.48)}]
foreach inst $banks x [list $west_x $east_x] {
  place_macro -macro_name [$inst getName] -location [list $x $margin_y] -orientation MX -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at (%.2f, %.2f) MX" [$inst getName] $x $margin_y]
}

# Keep rows to the strip
# The channels between lanes stay plain.
set band {}
foreach row [$block getRows] {
  set y [ord::dbu_to_microns [lindex [$row getOrigin] 1]]
  if {$y >= $lane_top - 0.01 && $band eq {}} {
    set band [list [$row getName] [$row getSite] [lindex [$row getOrigin] 0] [$row getSiteCount] [$row getSpacing]]
  }
  if {$y >= $strip_top - 0.01} {
    odb::dbRow_destroy $row
  }
}
if {$band eq {}} {
  error "floorplan: no row above the lanes"
}
cut_rows -halo_width_x 5 -halo_width_y 5 -row_min_width 20
puts "floorplan: [llength [$block getRows]] rows in the strip"

# Clear the banks' pin edges
# In run T20 the router's last rounds spent half an hour on shorts within
# 60 um of the banks' north edges, where their pins face the merger. A
# placement blockage keeps the first 15 um free of cells.
set bank_clearance [ord::microns_to_dbu 15.0]
foreach inst $banks {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $bank_clearance}]
}

# Add the band row after the rows are cut, since the lanes' halo would take it
# Placement keeps every cell but the pixel port buffers out of it.
lassign $band name site x sites spacing
set band_y [ord::microns_to_dbu [expr {$lane_top + $band_offset}]]
odb::dbRow_create $block $name $site $x $band_y R0 HORIZONTAL $sites $spacing
puts [format "floorplan: band row %s at %.2f um, %.2f um above the lanes" $name [ord::dbu_to_microns $band_y] $band_offset]

# Pixel pins above their lane pins
proc pin_centre_x {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set index 0
foreach inst $lanes {
  for {set bit 0} {$bit < 8} {incr bit} {
    set x [pin_centre_x $inst "pix_data\[$bit\]"]
    place_pin -pin_name "pix_data\[[expr {8 * $index + $bit}]\]" -layer Metal2 \
      -location [list $x $die_height] -pin_size {0.2 1.0} -force_to_die_boundary
  }
  foreach name {pix_valid pix_ready} {
    set x [pin_centre_x $inst $name]
    place_pin -pin_name "$name\[$index\]" -layer Metal2 \
      -location [list $x $die_height] -pin_size {0.2 1.0} -force_to_die_boundary
  }
  incr index
}

# Output, core clock and core reset pins between the banks
set south_pins {}
for {set bit 31} {$bit >= 16} {incr bit -1} { lappend south_pins "out_data\[$bit\]" }
lappend south_pins core_rst_n core_clk out_valid out_ready
for {set bit 15} {$bit >= 0} {incr bit -1} { lappend south_pins "out_data\[$bit\]" }
set x [expr {0.48 * round(($centre - 1.92 * ([llength $south_pins] - 1) / 2) / 0.48)}]
foreach name $south_pins {
  place_pin -pin_name $name -layer Metal2 -location [list $x 0] -pin_size {0.2 1.0} -force_to_die_boundary
  set x [expr {$x + 1.92}]
}

# Bus, interrupt and scan pins on the west edge, within the strip
set west_pins {}
for {set bit 4} {$bit >= 0} {incr bit -1} { lappend west_pins "scan_out\[$bit\]" }
for {set bit 4} {$bit >= 0} {incr bit -1} { lappend west_pins "scan_in\[$bit\]" }
lappend west_pins test_mode scan_en hresetn hclk hsel htrans\[1\] htrans\[0\] hwrite
for {set bit 2} {$bit >= 0} {incr bit -1} { lappend west_pins "hsize\[$bit\]" }
lappend west_pins hready
for {set bit 11} {$bit >= 0} {incr bit -1} { lappend west_pins "haddr\[$bit\]" }
for {set bit 31} {$bit >= 0} {incr bit -1} { lappend west_pins "hwdata\[$bit\]" }
for {set bit 31} {$bit >= 0} {incr bit -1} { lappend west_pins "hrdata\[$bit\]" }
lappend west_pins hreadyout hresp irq
set y [expr {0.42 * round(($margin_y + $strip_height / 2 - 2.52 * ([llength $west_pins] - 1) / 2) / 0.42)}]
foreach name $west_pins {
  place_pin -pin_name $name -layer Metal3 -location [list 0 $y] -pin_size {1.0 0.2} -force_to_die_boundary
  set y [expr {$y + 2.52}]
}

# Check that every pin was placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
  error "floorplan: pins left unplaced: $unplaced"
}
puts "floorplan: [llength [$block getBTerms]] pins placed"

# Record the floorplan figures
set report [open $build/reports/floorplan.txt w]
puts $report [format "die %.2f x %.2f um" $die_width $die_height]
puts $report [format "core %.2f x %.2f um" [expr {$die_width - 2 * $margin_x}] $core_height]
puts $report [format "strip %.2f um high, rows %.2f to %.2f um" $strip_height $margin_y $strip_top]
puts $report [format "lane channel %.2f um" $channel]
puts $report [format "band above the lanes one row, %.2f to %.2f um" [expr {$lane_top + $band_offset}] [expr {$lane_top + $band_offset + $row_height}]]
foreach inst [concat $lanes $banks] {
  set box [$inst getBBox]
  puts $report [format "%s %s (%.2f %.2f) (%.2f %.2f)" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $report

write_db $build/2_1_floorplan.odb
puts "floorplan: wrote $build/2_1_floorplan.odb"
