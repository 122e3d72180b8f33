# Signal nets of a routed database that join two or more pins and carry no wire
foreach name {NETLIST_ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "unrouted_nets.tcl: $name is not set"
    exit 1
  }
}
if {![file isfile $::env(NETLIST_ODB)]} {
  puts "unrouted_nets.tcl: missing $::env(NETLIST_ODB)"
  exit 1
}

read_db $::env(NETLIST_ODB)

set unrouted {}
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  } else {
    incr routed
  }
}
puts "routed nets: $routed"
puts "unrouted nets: [llength $unrouted]"
foreach name [lrange $unrouted 0 19] {
  puts "  $name"
}
