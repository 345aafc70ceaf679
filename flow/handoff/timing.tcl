# Plain timing of the hand-off views

# Read the views
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# Switch on the checks that sign-off adds in the timer
# Recovery and removal hold the worst setup and hold paths of the top, and
# no SDC command can switch them on.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Refuse a loaded net without parasitics
# Drivers of unused outputs and ports (clock tree dummy loads, spare SRAM
# data bits) have no parasitics and need none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
if {![regexp {^Found (\d+) unannotated drivers} [lindex $annotation 0] -> count]} {
  error "cannot read report_parasitic_annotation: [lindex $annotation 0]"
}
set unused 0
foreach line [lrange $annotation 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  if {[set pin [get_pins -quiet $name]] ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name not found"
  }
  if {$net ni {{} NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    error "net of $name has loads but no parasitics in $::env(HANDOFF_SPEF)"
  }
  incr unused
}
if {$unused != $count} {
  error "read $unused of $count unannotated drivers"
}
puts "handoff-timing unannotated $count unused drivers"

# Report the worst paths and slacks
report_checks -path_delay max -format full_clock_expanded -digits 4
report_checks -path_delay min -format full_clock_expanded -digits 4
puts [format "handoff-timing setup %.6f" [worst_slack -max]]
puts [format "handoff-timing hold %.6f" [worst_slack -min]]
