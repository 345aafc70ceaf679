# Lane cell count by unit

source flow/lane/libs.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach sram $lane_srams {
  read_lef $sram_dir/lef/$sram.lef
}
read_verilog $lane_build/1_synth.v
link_design menard_lane

# Count cells and area by unit
# Units are the first two levels of the hierarchy, and wrappers of a few cells
# (clock gates, SRAMs) count with their parent. Buffers are counted apart,
# since the floorplan removes the ones that synthesis adds.
set groups [dict create]
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst liberty_cell]
  if {$cell eq ""} continue
  set path [lrange [split [get_full_name $inst] /] 0 end-1]
  set buffer [string match sg13g2_buf_* [get_name $cell]]
  dict lappend groups [join [lrange $path 0 1] /] [list [get_property $cell area] $buffer]
}
set units [dict create]
dict for {group members} $groups {
  set unit $group
  if {[llength $members] < 10 && [llength [split $group /]] > 1} {
    set unit [lindex [split $group /] 0]
  }
  if {$unit eq ""} {
    set unit "(lane top)"
  }
  foreach member $members {
    lassign $member area buffer
    foreach key [list $unit total] {
      if {![dict exists $units $key]} {
        dict set units $key {0 0 0.0 0.0}
      }
      lassign [dict get $units $key] cells logic all_area logic_area
      incr cells
      set all_area [expr {$all_area + $area}]
      if {!$buffer} {
        incr logic
        set logic_area [expr {$logic_area + $area}]
      }
      dict set units $key [list $cells $logic $all_area $logic_area]
    }
  }
}

# Write the table
set report [open $lane_build/reports/synth_units.txt w]
set header [format "%-34s %8s %12s %12s %14s" unit cells "no buffers" "area um2" "no buffers um2"]
foreach channel [list stdout $report] {
  puts $channel $header
  foreach unit [lsort [dict keys $units]] {
    if {$unit eq "total"} continue
    puts $channel [format "%-34s %8d %12d %12.0f %14.0f" $unit {*}[dict get $units $unit]]
  }
  puts $channel [format "%-34s %8d %12d %12.0f %14.0f" total {*}[dict get $units total]]
}
close $report
