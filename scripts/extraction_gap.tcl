# SLACK BY PARASITICS
# Times the final layout of a level with the SPEF of each corner named in GAP_SPEF_<corner>, and
# writes the setup slack at slow and the hold slack at fast of the worst endpoints to GAP_OUT, one
# line each: check, endpoint, slack. Comparing two such files gives the gap between two extractions.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set ::clock_tree_built 1
read_sdc $::env(CLU_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(GAP_SPEF_$corner)
}

set count [expr {[info exists ::env(GAP_ENDPOINTS)] ? $::env(GAP_ENDPOINTS) : 400}]
set out [open $::env(GAP_OUT) w]
foreach {check corner} {max slow min fast} {
  foreach path [find_timing_paths -path_delay $check -corner $corner -group_path_count $count \
                    -endpoint_path_count 1 -sort_by_slack] {
    puts $out [format "%s %s %.4f" $check [get_full_name [$path pin]] [expr {[$path slack] * 1e9}]]
  }
}
close $out
puts "GAP: wrote $::env(GAP_OUT)"
