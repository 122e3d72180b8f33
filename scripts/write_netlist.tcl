# Netlist of a layout stage that the flow saves only as a database
foreach name {NETLIST_ODB NETLIST_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "write_netlist.tcl: $name is not set"
    exit 1
  }
}
if {![file isfile $::env(NETLIST_ODB)]} {
  puts "write_netlist.tcl: missing $::env(NETLIST_ODB)"
  exit 1
}

read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_OUT)
