source [file join [file dirname [info script]] flat_load.tcl]

# WORST PATHS
puts ""
puts "Setup at the $corner corner, $mode mode"
report_checks -path_delay max -group_path_count 1 -digits 3 -fields {fanout cap slew}
puts ""
puts "Hold at the $corner corner, $mode mode"
report_checks -path_delay min -group_path_count 1 -digits 3 -fields {fanout cap slew}

# PARTITION BOUNDARY
# Worst paths through the pins of each partition instance
puts ""
puts [format "%-12s %12s %12s" partition "setup slack" "hold slack"]
foreach partition $partitions {
  set pins [get_pins $partition/*]
  set slacks {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths -through $pins -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} {
      lappend slacks none
    } else {
      lappend slacks [format %.3f [get_property $path slack]]
    }
  }
  puts [format "%-12s %12s %12s" $partition {*}$slacks]
}

# FIGURES
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts ""
foreach delay {max min} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  set worst_end($delay) [expr {$path eq "" ? "none" : [get_full_name [get_property $path endpoint]]}]
}
puts [format "setup: worst slack %.3f ns at %s, total negative slack %.3f ns" $setup_wns $worst_end(max) $setup_tns]
puts [format "hold: worst slack %.3f ns at %s, total negative slack %.3f ns" $hold_wns $worst_end(min) $hold_tns]

# VERDICT
set failed 0
if {$setup_wns < 0} {
  puts "FAIL setup slack is negative at the $corner corner"
  set failed 1
}
if {$hold_wns < 0} {
  puts "FAIL hold slack is negative at the $corner corner"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS flat timing at the $corner corner, $mode mode"
