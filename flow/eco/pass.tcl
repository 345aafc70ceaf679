# ECO routing pass with held wires

source flow/eco/procs.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set nets [read_net_list $::env(ECO_NETS)]
set report $::env(ECO_REPORT)

# Clear the wires of the nets to route
# In run E5 a net that kept its wires for a new diode was joined to it in
# two pieces, which only sign-off's routing and lvs checks found, so every
# listed net is laid from scratch.
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "pass: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Clear the stored pin access
# With held nets the router crashed while writing its access points back
# over those read from the database (signal 11 in dbITerm::setAccessPoint),
# so every access point is made anew.
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    $term clearPrefAccessPoints
  }
}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        $mpin clearPinAccess 0
      }
    }
  }
}
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}

# Hold every other routed net
# The router reads every net's stored guides, and those of a held net
# stopped it (DRT-0229), so they are cleared.
set held {}
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $nets [$net getName]]} continue
  $net clearGuides
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    continue
  }
  lappend held [list $net [hold_net $net]]
}
puts "pass: [dict size $nets] nets to route, [llength $held] nets held, $unrouted other nets without wires"

# Route
set_routing_layers -signal $::env(ECO_LAYERS) -clock $::env(ECO_LAYERS)
foreach {layers adjustment} $::env(ECO_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion -verbose
file delete -force $report
detailed_route -output_drc $report -droute_end_iter $::env(ECO_ITERATIONS) -verbose 1

# Give the held nets their wires back
release_nets $held

# Check that every routed net has wires, and reaches each diode on it
# A net whose wires miss one of its diodes is laid anew in the next pass.
set again {}
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    error "pass: net $name has no wires after routing"
  }
  foreach term [$net getITerms] {
    if {[[[$term getInst] getMaster] getName] ne "sg13g2_antennanp"} continue
    set box [$term getBBox]
    if {![wire_meets [$net getWire] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      dict set again $name [dict get $nets $name]
    }
  }
}
puts "pass: [dict size $again] nets do not reach a diode of theirs"


# Name the nets in the router's violations
# A routed net in a violation is routed again in the next pass.
# A violation that names no held net, such as one between a routed net and
# a macro, releases the held nets whose wires come within 1.5 um of it. A
# clock net is never released, so the next pass leaves its wires alone.
set violations [router_violations $report]
set dbu [$block getDbUnitsPerMicron]
set released {}

# Find the nets of the port paths
# A block's timing views come from its port paths, so a net on a port, or on
# the far side of a port buffer, is never released either. In run E2 the
# released output net of the input buffer of cfg_data[17] lowered the lane
# view's input hold margin at the top from 0.065 ns to 0.023 ns.
set interface {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  dict set interface [$net getName] 1
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    foreach other [$inst getITerms] {
      set far [$other getNet]
      if {$far ne "NULL" && ![$far isSpecial] && $far ne $net} {
        dict set interface [$far getName] 1
      }
    }
  }
}

proc release {name reason} {
  global block nets released interface
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $nets $name] || [dict exists $released $name] || [$net getSigType] eq "CLOCK"
      || [dict exists $interface $name]} {
    return 0
  }
  dict set released $name $reason
  return 1
}
foreach violation $violations {
  lassign $violation type layer x0 y0 x1 y1 names
  set where "$type on $layer at ($x0, $y0)"
  foreach name $names {
    if {[dict exists $nets $name]} {
      dict set again $name [dict get $nets $name]
    }
  }
  set count 0
  foreach name $names {
    set others [lmap other $names {expr {$other eq $name ? [continue] : [string map {\\ {}} $other]}}]
    incr count [release $name "$where against [join $others {, }]"]
  }
  if {$count} continue
  set margin [expr {round(1.5 * $dbu)}]
  set low_x [expr {round($x0 * $dbu) - $margin}]
  set low_y [expr {round($y0 * $dbu) - $margin}]
  set high_x [expr {round($x1 * $dbu) + $margin}]
  set high_y [expr {round($y1 * $dbu) + $margin}]
  if {![info exists net_boxes]} {
    set net_boxes {}
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set net_boxes [$net getName] [wire_box [$net getWire]]
      }
    }
  }
  dict for {name bounds} $net_boxes {
    lassign $bounds box_low_x box_low_y box_high_x box_high_y
    if {$box_low_x > $high_x || $box_high_x < $low_x || $box_low_y > $high_y || $box_high_y < $low_y} continue
    if {![wire_meets [[$block findNet $name] getWire] $low_x $low_y $high_x $high_y]} continue
    release $name "within 1.5 um of $where, [join [lmap item $names {string map {\\ {}} $item}] {, }]"
  }
}
write_net_list $::env(ECO_RELEASED) $released
write_net_list $::env(ECO_AGAIN) $again
puts "pass: [llength $violations] router violations, [dict size $released] held nets in them"

write_db $::env(ECO_OUTPUT)
