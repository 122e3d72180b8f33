# VIEWS FOR THE TOP
# Each corner's timing view is written in a session of its own. With several corners
# loaded, the fast view takes the slow clock-to-output and hides hold misses at the top.
set corner $::env(CORNER)
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set view_name $::env(DESIGN_NAME)_[dict get $corner_names $corner]
set source $::env(ABSTRACT_SOURCE)
set stage [scan $source %d]
file mkdir $::env(CLU_VIEWS_DIR)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$source.odb

# The SDC leaves out its driving cells here, because the model would add the clock
# port's driver to every arc.
set ::env(SDC_NO_DRIVERS) 1
if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(CLU_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage >= 6} {
  source [file join [file dirname [info script]] .. common extract.tcl]
  set spef $::env(OBJECTS_DIR)/abstract_$corner.spef
  scale_spef $::env(RESULTS_DIR)/$source.spef $spef [dict get $::env(RC_CORNER_SCALE) $corner]
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $view_name -cell_name $::env(DESIGN_NAME) \
  $::env(CLU_VIEWS_DIR)/$view_name.lib
write_abstract_lef -bloat_occupied_layers $::env(CLU_VIEWS_DIR)/$::env(DESIGN_NAME).lef
