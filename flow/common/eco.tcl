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
# Cells that exist now are recorded, so that the nets of new, resized or moved cells can be
# rerouted.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
if {[dict get $misses slew] || [dict get $misses capacitance] || [dict get $misses fanout]} {
  repair_design -slew_margin $::env(ECO_LIMIT_MARGIN) -cap_margin $::env(ECO_LIMIT_MARGIN)
}
if {[dict get $misses setup]} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
}
if {[dict get $misses hold]} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}
eco_buffer_sram_pins [eco_slow_sram_pins]
eco_buffer_slow_edges [eco_slow_nets]
detailed_placement
check_placement

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental

# ROUTE AND FILL
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
eco_extract
eco_report "after"

write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
