# ECO ON THE ROUTED DESIGN
# Runs between routing and the final report and writes the database that the final report
# reads. Setup, hold, slew, capacitance and fanout are judged on extracted wires. With nothing
# left to fix the routed database goes on unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(CLU_SDC_FILE)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] eco_checks.tcl]

eco_extract
eco_report "before"
set misses [eco_misses]
set slow_nets [eco_slow_nets]
dict set misses slow_edges [dict size $slow_nets]
dict set misses sram_pins [llength [eco_slow_sram_pins]]
set results $::env(RESULTS_DIR)

if {![tcl::mathop::+ {*}[dict values $misses]]} {
  puts "ECO: nothing to fix"
  # The copies get a time of their own, since make judges the stage by it.
  foreach kind {odb sdc} {
    file copy -force $results/5_route.$kind $results/6_1_fill.$kind
    file mtime $results/6_1_fill.$kind [clock seconds]
  }
  exit
}

# REPAIR
set before [eco_snapshot]

remove_fillers
global_route -start_incremental
eco_repair $misses
eco_buffer_sram_pins [eco_slow_sram_pins]
eco_buffer_slow_edges [eco_slow_nets]
detailed_placement
check_placement
eco_reroute $before {}
eco_report "after"

write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
