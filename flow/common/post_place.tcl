# SETUP REPAIR AT PLACEMENT
# Setup is repaired once on the placed design, ahead of the clock tree, so that the placed
# timing is close to what the tree and its repair can close.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

# PLACED RESULTS
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $::env(REPORTS_DIR)/3_place_endpoints.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 \
  > $::env(REPORTS_DIR)/3_place_paths.rpt
write_def $::env(RESULTS_DIR)/3_place.def
