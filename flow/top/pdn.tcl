# Top power grid

source flow/top/libs.tcl
read_db $build/2_2_scan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep the strip grid off the lanes
# The lanes' TopMetal1 straps are their supply pins, so TopMetal1 over each lane
# is blocked between them, 2 um clear of each. The top's own straps and signals
# on TopMetal1 then stay outside the lanes, and the pins stay open for the vias.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_metal1 [$tech findLayer TopMetal1]
set clearance [ord::microns_to_dbu 2.0]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "menard_lane"} continue
  lappend lanes $inst
  if {[$inst getOrient] ne "R0"} { error "pdn: [$inst getName] is not in R0" }
  lassign [$inst getLocation] origin_x origin_y
  set edges {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
        lappend edges [list [expr {$origin_x + [$box xMin] - $clearance}] [expr {$origin_x + [$box xMax] + $clearance}]]
      }
    }
  }
  set box [$inst getBBox]
  set x [$box xMin]
  foreach edge [lsort -integer -index 0 $edges] {
    lassign $edge pin_left pin_right
    if {$pin_left > $x} {
      odb::dbObstruction_create $block $top_metal1 $x [$box yMin] $pin_left [$box yMax]
    }
    set x [expr {max($x, $pin_right)}]
  }
  odb::dbObstruction_create $block $top_metal1 $x [$box yMin] [$box xMax] [$box yMax]
  puts "pdn: [$inst getName] has [llength $edges] TopMetal1 supply straps"
}

# Derive strap positions from the lane row
# Regular TopMetal1 straps repeat 22 times a lane period, a quarter pitch either
# side of the channel centres, so the lanes block every one of them above the
# strip. A VDD and VSS pair up each channel joins the TopMetal2 straps over the
# lanes to the strip.
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set lanes [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $lanes]
set west [[lindex $lanes 0] getBBox]
set east [[lindex $lanes 1] getBBox]
set lane_period [ord::dbu_to_microns [expr {[$east xMin] - [$west xMin]}]]
set channel_centre [expr {[ord::dbu_to_microns [expr {[$west xMax] + [$east xMin]}]] / 2 - $core_x}]
set strap_pitch [expr {round($lane_period / 22 * 100) / 100.0}]
set strap_width 2.2
set strap_offset [expr {fmod($channel_centre + $strap_pitch / 4 - $strap_width / 2, $strap_pitch)}]
set pair_spacing 4.0
set pair_offset [expr {$channel_centre - $strap_width - $pair_spacing / 2}]
puts [format "pdn: TopMetal1 straps every %.2f um from %.2f, channel pairs every %.2f um from %.2f" \
  $strap_pitch $strap_offset $lane_period $pair_offset]

# Strip grid and die-wide TopMetal2 straps
# The TopMetal1 straps reach the core's north edge, over the row above the
# lanes: its rails meet them there, and the channel pairs carry
# both nets down to the TopMetal2 straps. Trimmed at their last TopMetal2 via,
# the straps stopped below the band, and its rows had no supply (PDN-0179).
# TopMetal2 straps stay 4 um wide: lines over 5 um would need 5 um to a
# parallel neighbour (TM2.bR).
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $strap_offset -extend_to_boundary
add_pdn_stripe -grid top -layer TopMetal1 -width $strap_width -pitch $lane_period \
  -spacing $pair_spacing -offset $pair_offset -extend_to_boundary
add_pdn_stripe -grid top -layer TopMetal2 -width 4.0 -pitch 40.0 -offset 8.0
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Buffer banks: Metal5 across their Metal4 supply pins
# Over a bank, Metal5 is the only free horizontal layer for the lane streams
# that cross it. With stripes every 12 um the global route found 3 tracks a
# gcell there, pushed the streams into the 80 um above the bank, and
# overflowed by 18 to 55. Stripes every 36 um leave it two thirds more.
define_pdn_grid -name banks -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -pitch 36.0 -offset 3.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

# Lanes: TopMetal2 straps onto their TopMetal1 supply pins
define_pdn_grid -name lanes -macro -cells menard_lane -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# pdngen also looks for strips of a layer where a net has no strap, and tries
# to fill them. Over the band the lanes' obstructions split each regular
# TopMetal1 strap, so it finds such a strip for one net there and can't fill
# it, which is an error by default. The band's rails are fed by the straps
# that reach it, and check_power_grid below proves every shape of both nets
# joined, so that finding stays a warning (PDN-0178).
pdn::allow_repair_channels 1
pdngen

# Supply pins on TopMetal2 alone
# pdngen adds to the pins each TopMetal1 strap that reaches the die's edge;
# the grid joins the chip's from TopMetal2. Each pin is written again with
# its TopMetal2 shapes only.
set dropped 0
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal2"} {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          incr dropped
        }
      }
      odb::dbBPin_destroy $bpin
      if {[llength $kept] == 0} continue
      set new_pin [odb::dbBPin_create $bterm]
      foreach shape $kept { odb::dbBox_create $new_pin {*}$shape }
      $new_pin setPlacementStatus FIRM
    }
  }
}
puts "pdn: dropped $dropped supply pin shapes below TopMetal2"

# Check every supply pin reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/2_floorplan.odb
puts "pdn: wrote $build/2_floorplan.odb"
