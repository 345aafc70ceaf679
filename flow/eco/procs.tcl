# ECO procedures

# Legalize the given cells only
# Every other cell is locked while the placer runs and gets its own status
# back after it, so no base cell moves.
proc legalize {movable} {
  global block
  set free {}
  foreach inst $movable {
    dict set free [$inst getName] 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]]} {
      lappend held [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}

# Find where a diode for a pin goes
# A macro pin's diode goes beside the pin, outside the macro's pin edge, and
# a cell pin's diode at the cell. The legalizer then takes each to the
# nearest free site.
proc diode_spot {term} {
  set inst [$term getInst]
  if {![[$inst getMaster] isBlock]} {
    return [$inst getLocation]
  }
  set pin [$term getBBox]
  set macro [$inst getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  if {[$pin yMax] >= [$macro yMax]} {
    return [list $x [$macro yMax]]
  }
  set row_height [[[lindex [[$inst getBlock] getRows] 0] getSite] getHeight]
  return [list $x [expr {[$macro yMin] - $row_height}]]
}

# Turn a routed net into a special one with the same shapes
# The router never moves a special net's wires, so a net held this way keeps
# its routing exactly. The net's own wire is detached, not destroyed, and is
# attached again by release_nets.
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point x] [$point y] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  odb::delete_dbWirePathShape $path_shape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $paths
  foreach rect [wire_rects $wire] {
    odb::dbSBox_create $swire {*}$rect NONE
  }
  $wire detach
  $net setSpecial
  return $wire
}

# Find a wire's rectangle patches: a list of {layer x0 y0 x1 y1}
# The path iterator leaves out the router's patches (DEF RECT), and a held
# net without them let the router lay another net into a Metal3 patch of a
# clock net in run E3. Each patch is read from the wire's own code: its
# offsets follow the last point, and the decoder gives its layer.
proc wire_rects {wire} {
  set layers {}
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode == 8} {
      lappend layers [$decoder getLayer]
    }
  }
  odb::delete_dbWireDecoder $decoder
  set rects {}
  set x 0
  set y 0
  set points {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    set opcode [expr {[$wire getOpcode $index] & 0x1F}]
    set value [$wire getData $index]
    switch $opcode {
      1 - 2 {
        lassign [dict get $points $value] x y
      }
      4 {
        set x $value
      }
      5 {
        set y $value
      }
      14 {
        set offsets [list $value]
        for {set operand 0} {$operand < 3} {incr operand} {
          lappend offsets [$wire getData [incr index]]
        }
        lassign $offsets low_x low_y high_x high_y
        lappend rects [list [expr {$x + $low_x}] [expr {$y + $low_y}] [expr {$x + $high_x}] [expr {$y + $high_y}]]
      }
    }
    dict set points $index [list $x $y]
  }
  if {[llength $rects] != [llength $layers]} {
    error "wire_rects: [llength $rects] patches in the code, [llength $layers] in the decoder"
  }
  return [lmap rect $rects layer $layers {list $layer {*}$rect}]
}

# Give each held net its wire back
proc release_nets {held} {
  foreach entry $held {
    lassign $entry net wire
    $net destroySWires
    $net clearSpecial
    $wire attach $net
  }
}

# Read the router's violations: a list of {type layer x0 y0 x1 y1 nets}
# The sources are split at spaces, since a list would drop the backslashes
# of escaped names.
proc router_violations {report} {
  set found {}
  if {![file exists $report]} {
    return $found
  }
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set type {}
  set nets {}
  foreach line $lines {
    if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend nets $name
        }
      }
    } elseif {[regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      lappend found [list $type $layer $x0 $y0 $x1 $y1 $nets]
    } elseif {[string trim $line] ne {}} {
      error "router_violations: cannot read line '$line' of $report"
    }
  }
  return $found
}

# Bounding box of a wire's shapes
proc wire_box {wire} {
  set box {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {$box eq {}} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lassign $box low_x low_y high_x high_y
        set box [list [expr {min($low_x, [$shape xMin])}] [expr {min($low_y, [$shape yMin])}] \
          [expr {max($high_x, [$shape xMax])}] [expr {max($high_y, [$shape yMax])}]]
      }
    }
  }
  odb::delete_dbWirePathShape $path_shape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $paths
  return $box
}

# Whether a wire has a shape that meets a box
proc wire_meets {wire low_x low_y high_x high_y} {
  set found 0
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {!$found && [$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape xMin] <= $high_x && [$shape xMax] >= $low_x && [$shape yMin] <= $high_y && [$shape yMax] >= $low_y} {
        set found 1
        break
      }
    }
  }
  odb::delete_dbWirePathShape $path_shape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $paths
  return $found
}

# Count a wire's segments and vias
proc wire_shapes {wire} {
  if {$wire eq "NULL"} {
    return {0 0}
  }
  set segments 0
  set vias 0
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      if {[[odb::dbWirePathShape_shape_get $path_shape] isVia]} {
        incr vias
      } else {
        incr segments
      }
    }
  }
  odb::delete_dbWirePathShape $path_shape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $paths
  return [list $segments $vias]
}

# Gate pins over the antenna ratio
proc antenna_pins {report_file} {
  check_antennas -report_file $report_file
  set file [open $report_file]
  set pins {}
  set pin {}
  foreach line [split [read $file] \n] {
    if {[regexp {^Net:\s+(\S+)} $line]} {
      set pin {}
    } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
    } elseif {$pin ne {} && [string match *VIOLATED* $line]} {
      dict set pins $pin 1
    }
  }
  close $file
  return [dict keys $pins]
}

# Read and write lists of nets, one name and its reason a line
proc read_net_list {path} {
  set nets {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {$line eq {}} continue
    if {![regexp {^([^\t]+)\t(.+)$} $line -> name reason]} {
      error "cannot read line '$line' of $path"
    }
    dict set nets $name $reason
  }
  close $file
  return $nets
}

proc write_net_list {path nets} {
  set file [open $path w]
  dict for {name reason} $nets {
    puts $file "$name\t$reason"
  }
  close $file
}
