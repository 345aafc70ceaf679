# ECO routing with held wires
#
# tclsh flow/eco/route.tcl INPUT.odb NETS.txt OUTPUT.odb ROUTED.txt WORK_FOLDER
#
# Each pass and each antenna round runs in an OpenROAD session of its own,
# since a second global route in one session left guides that the detailed
# router refused (DRT-0218).

source flow/eco/procs.tcl
lassign $argv input nets_file output routed_file work
set threads $::env(ECO_THREADS)
set iterations $::env(ECO_ITERATIONS)
file mkdir $work

proc run_session {script log} {
  global threads
  puts "route: $script, log in $log"
  if {[catch {exec openroad -threads $threads -exit -no_init $script > $log 2>@1} message]} {
    set file [open $log]
    set lines [split [read $file] \n]
    close $file
    puts [join [lrange $lines end-20 end] \n]
    error "route: $script failed, see $log"
  }
}

# Route the listed nets, then repair antennas
# Where a pass leaves violations, or a net whose wires miss one of its
# diodes, the next pass lays anew only the routed nets in them and the held
# nets that they release, and holds the rest, up to six passes, the first
# three each with more router iterations than the one before. Each antenna round's diodes are
# routed the same way, up to three rounds.
set routed [read_net_list $nets_file]
set to_route $routed
for {set round 0} {$round <= 3} {incr round} {
  for {set pass 1} {$pass <= 6} {incr pass} {
    set stem $work/round${round}_pass$pass
    write_net_list $stem.nets $to_route
    set ::env(ECO_INPUT) $input
    set ::env(ECO_NETS) $stem.nets
    set ::env(ECO_REPORT) $stem.drc
    set ::env(ECO_RELEASED) $stem.released
    set ::env(ECO_AGAIN) $stem.again
    set ::env(ECO_OUTPUT) $stem.odb
    set ::env(ECO_ITERATIONS) [expr {$iterations * min($pass, 3)}]
    run_session flow/eco/pass.tcl $stem.log
    set input $stem.odb
    set violations [llength [router_violations $stem.drc]]
    set released [read_net_list $stem.released]
    set again [read_net_list $stem.again]
    puts "route: round $round pass $pass, [dict size $to_route] nets routed, $violations violations, [dict size $released] held nets released, [dict size $again] to route again"
    if {!$violations && ![dict size $again]} break
    if {$pass == 6} break
    set to_route $again
    dict for {name reason} $released {
      dict set routed $name "released by the router: $reason"
      dict set to_route $name "released by the router: $reason"
    }
  }
  if {$violations || [dict size $again]} {
    write_net_list $routed_file $routed
    error "route: $violations router violations and [dict size $again] nets to route again left after round $round, see $stem.drc"
  }

  # Antenna round
  set next [expr {$round + 1}]
  set stem $work/antenna$next
  set ::env(ECO_INPUT) $input
  set ::env(ECO_ROUND) $next
  set ::env(ECO_REPORT) $stem.rpt
  set ::env(ECO_NETS) $stem.nets
  set ::env(ECO_OUTPUT) $stem.odb
  run_session flow/eco/antenna.tcl $stem.log
  set to_route [read_net_list $stem.nets]
  puts "route: antenna round $next, [dict size $to_route] nets with new diodes"
  if {![dict size $to_route]} break
  if {$round == 3} {
    error "route: gate pins over the antenna ratio after three antenna rounds, see $stem.rpt"
  }
  set input $stem.odb
  dict for {name reason} $to_route {
    if {![dict exists $routed $name]} {
      dict set routed $name $reason
    }
  }
}
file copy -force $input $output
write_net_list $routed_file $routed
puts "route: [dict size $routed] nets routed, wrote $output"
