# ECO antenna round

source flow/eco/procs.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set round $::env(ECO_ROUND)
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

# Put a diode beside each gate pin over the ratio
set pins [antenna_pins $::env(ECO_REPORT)]
puts "antenna: round $round, [llength $pins] gate pins over the ratio"
set diodes {}
set nets {}
foreach pin $pins {
  if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
    error "antenna: cannot split pin name $pin"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "antenna: no instance $inst_name"
  }
  set term [$inst findITerm $term_name]
  set diode [odb::dbInst_create $block $diode_master $::env(ECO_DIODE_PREFIX)_${round}_[llength $diodes]]
  $diode setLocation {*}[diode_spot $term]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$term getNet]
  lappend diodes $diode
  dict set nets [[$term getNet] getName] "antenna round $round at [string map {\\ {}} $pin]"
}
if {[llength $diodes]} {
  global_connect
  legalize $diodes
}
write_net_list $::env(ECO_NETS) $nets
write_db $::env(ECO_OUTPUT)
