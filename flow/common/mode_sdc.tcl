# MODE CONSTRAINTS FOR HAND-OFF
# The SDC picks its mode from SIGNOFF_MODE and places the port delays at the clock's mean
# arrival on the routed tree, so each mode is read on the final layout, in a session of its
# own, and written out with the values resolved.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set ::clock_tree_built 1
read_sdc $::env(CLU_SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(CLU_VIEWS_DIR)/$::env(DESIGN_NAME)_$::env(SIGNOFF_MODE).sdc
