source [file join [file dirname [info script]] extract.tcl]

# EXTRACTION
# ECO_SPEF_DIR can name a folder with a SPEF of each corner (CORNER.spef or CORNER_*.spef),
# such as sign-off's, to be read instead of the extraction here.
proc eco_extract {} {
  if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    foreach corner $::env(CORNERS) {
      set spef [lindex [glob -nocomplain $::env(ECO_SPEF_DIR)/$corner.spef $::env(ECO_SPEF_DIR)/${corner}_*.spef] 0]
      if {$spef eq ""} {
        utl::error FLW 930 "No SPEF of the $corner corner in $::env(ECO_SPEF_DIR)."
      }
      read_spef -corner $corner $spef
    }
    return
  }
  extract_corners $::env(OBJECTS_DIR)/6_0_eco
}

# MISSES
# Slew and capacitance count as missed within ECO_LIMIT_MARGIN percent of their limits.
proc eco_misses {} {
  set margin [expr {$::env(ECO_LIMIT_MARGIN) / 100.0}]
  dict create \
    setup [expr {[worst_slack -max] < $::env(ECO_SETUP_MARGIN)}] \
    hold [expr {[worst_slack -min] < $::env(ECO_HOLD_MARGIN)}] \
    slew [expr {[sta::max_slew_check_slack_limit] < $margin}] \
    capacitance [expr {[sta::max_capacitance_check_slack_limit] < $margin}] \
    fanout [sta::max_fanout_violation_count]
}

proc eco_report {when} {
  puts [format "ECO %s: setup %.3f ns, hold %.3f ns, slew and capacitance %.0f%% and %.0f%% below their limits, %d fanout" \
    $when [worst_slack -max] [worst_slack -min] [expr {100 * [sta::max_slew_check_slack_limit]}] \
    [expr {100 * [sta::max_capacitance_check_slack_limit]}] [sta::max_fanout_violation_count]]
}
