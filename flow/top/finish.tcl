# Top finishing

source flow/top/libs.tcl
read_db $build/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_wire_parasitics
set_top_dont_use
set block [ord::get_db_block]

# Record the placement
proc placement_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set placed [placement_state $block]

# Read the routed top's parasitics
# The repair works on parasitics extracted from the routed wires
# (flow/top/extract.tcl), which read setup -0.94 ns where the global route's
# estimate had given -0.01 ns. Only the changed nets are rerouted, and the
# pixel nets stay untouched, as in the earlier stages.
read_spef -corner slow $build/5_route.spef
read_spef -corner fast $build/5_route.spef

# Delay the bank inputs that miss hold
# The bank's 0.95 ns input hold at the slow corner needs more than one hold
# buffer, and in a trial repair_timing stalled on these pins and left the
# other hold misses unrepaired. A delay cell goes in front of each of them.
set bank_delays 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $buffer_sram} continue
  foreach term [$inst getITerms] {
    if {![$term isInputSignal]} continue
    set pin [get_pins -quiet "[$inst getName]/[[$term getMTerm] getName]"]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack > 0.08} continue
    lassign [$term getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets [[$term getNet] getName]] -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 8}]] \
      -buffer_name bank_hold_$bank_delays -net_name bank_hold_net_$bank_delays
    incr bank_delays
  }
}
puts "final: $bank_delays delay cells at bank inputs"
repair_timing -hold -hold_margin 0.08

# Repair slew, load and setup
# These come after the hold repair: run after them, insert_buffer crashed in
# the global router's net callback.
# A pin swap changes neither a cell's master nor its place, so its nets would
# keep their old wires, and the router failed its connectivity check on them
# (DRT-0206).
repair_design -slew_margin 20 -cap_margin 50
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_pin_swap

# Legalize the new and resized cells alone
# Moving their neighbours would break routed wires that nothing else reroutes.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
      && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Reroute the changed nets
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}

# Route them globally
# The incremental route must start before the nets change, so each changed
# net is taken off its pins and put back once it has started. The global
# route holds back half of Metal2 as in the routing stage.
set_global_routing_layer_adjustment Metal2 0.5
global_route -start_incremental
dict for {name net} $changed_nets {
  set terms [$net getITerms]
  foreach term $terms {
    $term disconnect
  }
  foreach term $terms {
    $term connect $net
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "final: [dict size $changed_nets] nets rerouted after repair"
global_route -end_incremental -allow_congestion

# Route the changed nets
# The router's first pass reads a few thousand violations around the new
# cells, and its later rounds on stubborn tiles clear the last ones, so it
# gets twenty rounds.
set report $build/reports/6_route_drc.rpt
file delete -force $report
detailed_route -output_drc $report -droute_end_iter 20 -save_guide_updates -verbose 1
set violations 0
if {[file exists $report]} {
  set file [open $report]
  set violations [llength [lsearch -all [split [read $file] \n] "violation type:*"]]
  close $file
}
puts "final: $violations router violations after repair"
set summary [open $build/reports/6_route_violations.txt w]
puts $summary "router violations $violations"
close $summary

# Antennas
# The diodes are not added here, since the reroute of the long nets that
# break the rule hangs the router (flow/top/droute.tcl).

# Fill the rows
# Only plain fill cells go in, since the kit's decap cells break Metal1
# spacing (M1.b).
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check antennas and the grid
# A top with violations left still goes on to GDS, where sign-off fails on them.
set antenna_nets [check_antennas -report_file $build/reports/6_antenna.rpt]
if {$antenna_nets} {
  puts "final: WARNING $antenna_nets nets break antenna rules"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Write the database, DEF and netlist
# All three go out before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/6_final.v
puts "final: wrote $build/6_final.odb, 6_final.def and 6_final.v"

# Extract parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef

# Reports
report_clock_arrivals 6_final
report_stage 6_final
