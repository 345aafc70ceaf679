# Top copy with a late clock at one FIFO entry

source flow/top/libs.tcl
set input $::env(TOP_FAULT_INPUT)
set output $::env(TOP_FAULT_OUTPUT)
read_db $build/$input.odb
set block [ord::get_db_block]

# Find the clock net of FIFO 1's entry 18
# Its scan inputs are fed by flops on other clock leaves, so a late clock
# here shows as a hold miss at those inputs.
set flops {}
foreach inst [$block getInsts] {
  # The database escapes the brackets of hierarchical names
  if {![string match {u_merger/g_fifo\[1\].u_fifo/g_entry\[18\].*} [string map {\\ {}} [$inst getName]]]} continue
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL"} { lappend flops $clock }
}
if {![llength $flops]} {
  error "fault: no clocked flop in u_merger/g_fifo\[1\].u_fifo/g_entry\[18\]"
}
set leaf [[lindex $flops 0] getNet]
puts "fault: [llength $flops] flops of entry 18, first on clock net [$leaf getName]"

# Insert four delay cells between the leaf net and those flops
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
lassign [[[lindex $flops 0] getInst] getLocation] x y
set driven $leaf
for {set index 0} {$index < 4} {incr index} {
  set cell [odb::dbInst_create $block $master fault_delay_$index]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $driven
  set driven [odb::dbNet_create $block fault_clock_$index]
  $driven setSigType CLOCK
  [$cell findITerm X] connect $driven
}
foreach clock $flops {
  if {[$clock getNet] eq $leaf} {
    $clock disconnect
    $clock connect $driven
  }
}
global_connect

# Legalize the new cells only
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match fault_delay_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
write_db $build/$output.odb
puts "fault: wrote $build/$output.odb"
