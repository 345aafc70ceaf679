# Netlist from a database

if {![info exists ::env(SO_DB)] || ![info exists ::env(SO_NETLIST)]} {
  puts "so_netlist: set SO_DB and SO_NETLIST"
  exit 1
}
if {![file exists $::env(SO_DB)]} {
  puts "so_netlist: $::env(SO_DB) is missing"
  exit 1
}

# Write it without supply pins
read_db $::env(SO_DB)
write_verilog $::env(SO_NETLIST)
puts "so_netlist: wrote $::env(SO_NETLIST) from $::env(SO_DB)"
