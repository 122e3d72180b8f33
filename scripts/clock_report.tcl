# The latency is measured through whatever tree the stage has, so the clocks are propagated even
# before the tree is built.
set ::env(CHECK_PROPAGATED) 1
source [file join [file dirname [info script]] flat_load.tcl]

# SINKS
# Every rising-edge register and SRAM clock pin of the mode's clock. The SDC sets no source
# latency, so the late arrival, with the SDC's late derate, is the insertion delay from the pin.
set clock [expr {$mode eq "shift" ? "scan_clk" : "clk_core"}]
set sinks {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e3} {
    stop "no clock arrival at $name"
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set kind [expr {[string match RM_IHPSG13* $cell] ? "sram" : "flop"}]
  set level [expr {[regexp {^(u_part_\w+)/} $name -> partition] ? $partition : "clu_top"}]
  lappend sinks [list $late $name $kind $level $early]
}
if {![llength $sinks]} {
  stop "no register is clocked by $clock"
}

# FIGURES
proc spread {entries} {
  set sorted [lsort -real -index 0 $entries]
  set first [lindex $sorted 0]
  set last [lindex $sorted end]
  list [lindex $first 0] [lindex $last 0] [expr {[lindex $last 0] - [lindex $first 0]}] $first $last
}

proc sink_label {entry} {
  lassign $entry late name kind level
  set what [expr {$kind eq "sram" ? "SRAM clock pin" : "register"}]
  set where [expr {$level eq "clu_top" ? "top" : "partition"}]
  format "%.3f ns at %s (%s %s)" $late $name $where $what
}

puts ""
puts "Clock $clock insertion delay at the $corner corner, $mode mode (ns, late arrival)"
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

# Sign-off gives the mean of the top's registers, each midway between early and late.
set top_flops [lsearch -all -inline -index 3 [lsearch -all -inline -index 2 $sinks flop] clu_top]
set total 0.0
foreach entry $top_flops {
  set total [expr {$total + ([lindex $entry 0] + [lindex $entry 4]) / 2}]
}
puts ""
puts [format "top registers: mean arrival %.3f ns midway between early and late, %d registers" \
  [expr {$total / max(1, [llength $top_flops])}] [llength $top_flops]]

# Early SRAM clock pins
set sram_reason "the tree takes every SRAM clock pin up to two buffer stages early, for its read path"
set latency_limit 6.0
set skew_limit 0.7
lassign [spread $sinks] - latency skew earliest latest
lassign [spread [lsearch -all -inline -index 2 $sinks flop]] - - flop_skew flop_earliest flop_latest
puts [format "insertion delay %s (limit %.1f)" [sink_label $latest] $latency_limit]
puts [format "skew %.3f ns over registers and SRAM clock pins, %d sinks (limit %.1f)" $skew [llength $sinks] $skew_limit]
puts "  earliest [sink_label $earliest]"
puts "  latest   [sink_label $latest]"
puts [format "skew %.3f ns over registers alone (limit %.1f)" $flop_skew $skew_limit]
puts "  earliest [sink_label $flop_earliest]"
puts "  latest   [sink_label $flop_latest]"
if {[lindex $earliest 2] eq "sram"} {
  puts "SRAM clock pins set the first skew: $sram_reason"
}

# VERDICT
# The specification limits skew to 0.7 ns without saying whether the SRAM clock pins count, so
# both spreads are judged against it.
set failed 0
if {$latency > $latency_limit} {
  puts "FAIL insertion delay [format %.3f $latency] ns is above $latency_limit ns"
  set failed 1
}
if {$skew > $skew_limit} {
  puts "FAIL skew [format %.3f $skew] ns over registers and SRAM clock pins is above $skew_limit ns"
  set failed 1
}
if {$flop_skew > $skew_limit} {
  puts "FAIL skew [format %.3f $flop_skew] ns over registers is above $skew_limit ns"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS clock $clock at the $corner corner, $mode mode"
