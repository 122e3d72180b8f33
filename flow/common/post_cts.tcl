# PORT BUDGETS AFTER THE TREE
# SDC_FILE is gone by this stage, so the constraints come back through CLU_SDC_FILE.
# With the tree built, the SDC counts port delays from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(CLU_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
