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
# A mode that leaves nothing timed gives no path and an infinite slack, which is no result.
puts ""
set failed 0
foreach {delay check} {max setup min hold} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    puts "FAIL no $check path is timed at the $corner corner, $mode mode"
    set failed 1
    continue
  }
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e3} {
    puts "FAIL $check slack '$slack' is not a result at the $corner corner, $mode mode"
    set failed 1
    continue
  }
  set worst($check) $slack
  puts [format "%s: worst slack %.4f ns from %s to %s, total negative slack %.4f ns" $check $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [total_negative_slack -$delay]]
}

# VERDICT
foreach check {setup hold} {
  if {[info exists worst($check)] && $worst($check) < 0} {
    puts "FAIL $check slack is negative at the $corner corner, $mode mode"
    set failed 1
  }
}
set figures [lmap check {setup hold} {
  expr {[info exists worst($check)] ? [format "%s %+.4f ns" $check $worst($check)] : "$check none"}
}]
puts "[expr {$failed ? "FAIL" : "PASS"}] flat timing $mode $corner: [join $figures {, }]"
exit $failed
