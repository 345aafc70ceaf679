# Top with one lane moved east, for the figures' own test

foreach name {SO_DB SO_OUT} {
  if {![info exists ::env($name)]} {
    puts "so_fault_lane: $name is not set"
    exit 1
  }
}
read_db $::env(SO_DB)
set block [ord::get_db_block]

# Move the east lane 20 um further east
set lane [$block findInst u_lane3]
if {$lane eq "NULL"} {
  puts "so_fault_lane: no u_lane3 in $::env(SO_DB)"
  exit 1
}
$lane setPlacementStatus PLACED
lassign [$lane getLocation] x y
$lane setLocation [expr {$x + [ord::microns_to_dbu 20.0]}] $y
write_db $::env(SO_OUT)
puts "so_fault_lane: wrote $::env(SO_OUT) with u_lane3 20 um further east"
