# Faulty copy of the placed top

read_db $::env(TOP_CHECK_DB)
set block [ord::get_db_block]

# Turn the west bank's pins south
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    puts "top_check_fault: [$inst getName] turned to R0"
    break
  }
}

# Cut chain 2 between two top flops
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set scan_data [$inst findITerm SCD]
  set net [$scan_data getNet]
  if {$net eq "NULL" || [string match scan_in* [$net getName]]} continue
  $scan_data disconnect
  puts "top_check_fault: [$inst getName]/SCD disconnected"
  break
}

# Move one pixel port buffer down into the strip
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ne "pix_data\[3\]"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus PLACED
    $inst setLocation [lindex [$inst getLocation] 0] [[$block getCoreArea] yMin]
    puts "top_check_fault: [$inst getName] moved into the strip"
  }
}

# Add a row that abuts the lanes
set lane_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "menard_lane"} { set lane_top [[$inst getBBox] yMax] }
}
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] < $lane_top} continue
  odb::dbRow_create $block ROW_FAULT [$row getSite] [lindex [$row getOrigin] 0] $lane_top R0 HORIZONTAL [$row getSiteCount] [$row getSpacing]
  puts "top_check_fault: row added at the lane edge"
  break
}

# Lay a 6 um TopMetal2 line 2 um beside a strap for 100 um
set tech [ord::get_db_tech]
set swire [lindex [[$block findNet VDD] getSWires] 0]
foreach box [$swire getWires] {
  if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
  set x [expr {[$box xMin] + 100000}]
  set y [expr {[$box yMax] + 2000}]
  odb::dbSBox_create $swire [$tech findLayer TopMetal2] $x $y [expr {$x + 100000}] [expr {$y + 6000}] STRIPE
  puts "top_check_fault: wide TopMetal2 line beside the strap at [expr {[$box yMin] / 1000.0}] um"
  break
}

write_db $::env(TOP_FAULT_DB)
puts "top_check_fault: wrote $::env(TOP_FAULT_DB)"
