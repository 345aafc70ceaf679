# Lane ECO fan-in cones

source flow/lane/libs.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach sram $lane_srams {
  read_lef $sram_dir/lef/$sram.lef
}
read_verilog $::env(LANE_ECO_NETLIST)
link_design menard_lane
set block [ord::get_db_block]

# Read the register names and the changed inputs
set file [open $::env(LANE_ECO_NAMES)]
set base_names {}
foreach line [split [read $file] \n] {
  if {$line eq ""} continue
  switch [lindex $line 0] {
    sequential { set sequential [lindex $line 1] }
    register { dict set base_names [lindex $line 1] [lindex $line 2] }
  }
}
close $file
set file [open $::env(LANE_ECO_CHANGES)]
set changes {}
foreach line [split [read $file] \n] {
  if {[regexp {^changed (\S+) (\S+) (\S+) (\S+)$} $line -> kind base_name pin eco_name]} {
    lappend changes [list $kind $base_name $pin $eco_name]
  }
}
close $file
puts "cones: [llength $changes] changed inputs, [dict size $base_names] registers named"

# Database names escape the brackets that are not bus indexes
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Trace a net back to registers, macros, ports and ties
# The buffers that synthesis adds are passed through, since the floorplan
# removes them from the base as well. Every other gate is copied.
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc trace {net} {
  global sources cells sequential base_names block
  set name [$net getName]
  if {[dict exists $sources $name]} {
    return [dict get $sources $name]
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      dict set sources $name [list port [plain [$term getName]]]
      return [dict get $sources $name]
    }
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    error "cones: net $name has no driver in the patched netlist"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set pin [[$driver getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    set source [list macro [plain [$inst getName]] $pin]
  } elseif {$master in $sequential} {
    set source [list register [dict get $base_names [plain [$inst getName]]] $pin]
  } elseif {$master eq "sg13g2_tiehi"} {
    set source {const 1}
  } elseif {$master eq "sg13g2_tielo"} {
    set source {const 0}
  } elseif {[string match sg13g2_buf_* $master]} {
    set source [trace [[$inst findITerm A] getNet]]
  } else {
    set source [list net [dict size $sources]]
    dict set sources $name $source
    set pins {}
    foreach term [$inst getITerms] {
      set pin [[$term getMTerm] getName]
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        set output [[$term getNet] getName]
        if {![dict exists $sources $output]} {
          dict set sources $output [list net [dict size $sources]]
        }
        lappend pins [list $pin [dict get $sources $output]]
      } elseif {[$term isInputSignal]} {
        lappend pins [list $pin [trace [$term getNet]]]
      }
    }
    lappend cells [list cell [plain [$inst getName]] $master $pins]
  }
  dict set sources $name $source
  return $source
}

# Copy the cone of each changed input
set sources {}
set cells {}
set endpoints {}
foreach change $changes {
  lassign $change kind base_name pin eco_name
  if {$kind eq "port"} {
    set net [[$block findBTerm [escaped $eco_name]] getNet]
  } else {
    set inst [$block findInst [escaped $eco_name]]
    if {$inst eq "NULL"} {
      error "cones: no instance $eco_name in the patched netlist"
    }
    set net [[$inst findITerm $pin] getNet]
  }
  set before [llength $cells]
  set source [trace $net]
  lappend endpoints [list endpoint $kind $base_name $pin $source]
  puts "cones: $base_name $pin takes [expr {[llength $cells] - $before}] new cells"
}

# Write the cones
set file [open $::env(LANE_ECO_CONES) w]
foreach line [concat $endpoints $cells] {
  puts $file $line
}
close $file
puts "cones: [llength $cells] cells to copy for [llength $endpoints] inputs"
