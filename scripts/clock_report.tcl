# The latency is measured through whatever tree the stage has, so the clocks are propagated even
# before the tree is built.
set ::env(CHECK_PROPAGATED) 1
source [file join [file dirname [info script]] flat_load.tcl]

# SINKS
# Every rising-edge register and SRAM clock pin on clk_core, taken at its late arrival. The clock
# starts at 0 with no source latency, so the arrival is the insertion delay.
set clock clk_core
set sinks {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    stop "no clock arrival at $name"
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set kind [expr {[string match RM_IHPSG13* $cell] ? "sram" : "flop"}]
  set level [expr {[regexp {^(u_part_\w+)/} $name -> partition] ? $partition : "clu_top"}]
  lappend sinks [list $arrival $name $kind $level]
}
if {![llength $sinks]} {
  stop "no register is clocked by $clock"
}

# FIGURES
proc spread {entries} {
  set sorted [lsort -real -index 0 $entries]
  set first [lindex $sorted 0]
  set last [lindex $sorted end]
  list [lindex $first 0] [lindex $last 0] [expr {[lindex $last 0] - [lindex $first 0]}] \
    [lindex $first 1] [lindex $last 1] [llength $entries]
}

puts ""
puts "Clock $clock insertion delay at the $corner corner (ns, late arrival)"
puts [format "%-12s %-6s %7s %8s %8s %8s" level kind sinks min max spread]
foreach level [concat clu_top $partitions] {
  foreach kind {flop sram} {
    set group [lsearch -all -inline -index 3 [lsearch -all -inline -index 2 $sinks $kind] $level]
    if {[llength $group]} {
      lassign [spread $group] minimum maximum range
      puts [format "%-12s %-6s %7d %8.3f %8.3f %8.3f" $level $kind [llength $group] $minimum $maximum $range]
    }
  }
}

set latency_limit 6.0
set skew_limit 0.7
lassign [spread [lsearch -all -inline -index 2 $sinks flop]] - - flop_skew
lassign [spread $sinks] minimum latency skew earliest latest count
puts ""
puts [format "sinks %d, earliest %.3f ns at %s" $count $minimum $earliest]
puts [format "insertion delay %.3f ns at %s (limit %.1f)" $latency $latest $latency_limit]
puts [format "skew %.3f ns over registers and SRAMs, %.3f ns over registers alone (limit %.1f)" \
  $skew $flop_skew $skew_limit]

# VERDICT
set failed 0
if {$latency > $latency_limit} {
  puts "FAIL insertion delay [format %.3f $latency] ns is above $latency_limit ns"
  set failed 1
}
if {$skew > $skew_limit} {
  puts "FAIL skew [format %.3f $skew] ns is above $skew_limit ns"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS clock $clock at the $corner corner"
