# ECO ON THE ROUTED DESIGN
# The partition's ECO stage with two more steps for the top: hold pads that sit behind a gate
# where a short path meets a long one are moved onto the short path's own input of that gate,
# and hold is also judged and repaired in shift mode, where both trees run on scan_clk.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(CLU_SDC_FILE)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] .. common eco_checks.tcl]

source [file join [file dirname [info script]] shift_clock.tcl]

# The SDC is read again after the shift mode, which took the functional clocks away.
proc eco_shift_hold {} {
  shift_clock 1 $::env(ECO_CROSSING_MARGIN)
  set slack [worst_slack -min]
  shift_clock 0
  read_sdc $::env(CLU_SDC_FILE)
  set_propagated_clock [all_clocks]
  return $slack
}

# PARTITION CLOCK PINS
# The four copies are one block, so their clock pins should see one clock. The tree builder
# left them up to 0.07 ns apart at the slow corner (Top sign-off 3), and the earliest copy's
# SRAM clock pins then set the flat skew, because each of them stands two buffer stages early
# inside the copy. Each copy's leaf buffer takes the size whose arrival at the pin comes
# nearest the latest copy's without passing it.
proc eco_part_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "clu_part"} {
      lappend pins [get_pins [$inst getName]/clk_core]
    }
  }
  return $pins
}

proc eco_part_clock_spread {} {
  set arrivals [lmap pin [eco_part_clock_pins] {get_property $pin arrival_max}]
  expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
}

proc eco_balance_part_clocks {} {
  set pins [eco_part_clock_pins]
  set latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max}]]
  foreach pin $pins {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
    set best [get_property $driver ref_name]
    set best_gap [expr {$latest - [get_property $pin arrival_max]}]
    foreach size {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
      replace_cell $driver $size
      set gap [expr {$latest - [get_property $pin arrival_max]}]
      if {$gap >= 0 && $gap < $best_gap} {
        set best $size
        set best_gap $gap
      }
    }
    replace_cell $driver $best
    puts [format "ECO: %s from %s, %.3f ns before the latest copy" [get_full_name $pin] $best $best_gap]
  }
}

eco_extract
eco_report "before"
set misses [eco_misses]
set part_clock_spread [eco_part_clock_spread]
puts [format "ECO before: partition clock pins %.3f ns apart" $part_clock_spread]
dict set misses part_clock [expr {$part_clock_spread > $::env(ECO_PART_CLOCK_SPREAD)}]
dict set misses slow_edges [dict size [eco_slow_nets]]
dict set misses sram_pins [llength [eco_slow_sram_pins]]
# Shift-mode hold keeps the flow's hold margin, and paths between the two trees keep
# ECO_CROSSING_MARGIN more. Sign-off's fast corner, with 12% less wire capacitance, read a
# crossing path 0.12 ns worse than this extraction, because its launch runs down the long
# clk_core tree and its capture behind the clk_reg tree's delay cells.
set shift_hold [eco_shift_hold]
puts [format "ECO before: shift hold %.3f ns" $shift_hold]
dict set misses shift_hold [expr {$shift_hold < $::env(HOLD_SLACK_MARGIN)}]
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
set block [ord::get_db_block]
set before [eco_snapshot]

remove_fillers
global_route -start_incremental

if {[dict get $misses part_clock]} {
  eco_balance_part_clocks
  puts [format "ECO after: partition clock pins %.3f ns apart" [eco_part_clock_spread]]
}

# SHIFT-MODE HOLD
# Shift-mode hold pads slow functional paths that share their gates, which the shift mode
# does not time, so they go in first and the functional misses are judged after them.
# The shift mode does not time the functional paths, so a shift-mode hold pad could go on a
# functional path without the setup slack to carry it (Top route 5 lost 0.94 ns so, at an
# accumulator table's data pin). The nets of functional paths with less than
# ECO_SHIFT_PAD_GUARD of setup slack are kept from the shift-mode repair, which then pads the
# shift paths' own branches.
proc eco_setup_critical_nets {} {
  set nets [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $::env(ECO_SHIFT_PAD_GUARD)] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set nets [get_full_name $net] $net
      }
    }
  }
  dict values $nets
}

proc eco_repair_shift_hold {} {
  set guarded [eco_setup_critical_nets]
  puts "ECO: [llength $guarded] nets of setup-critical functional paths kept from shift-mode hold pads"
  if {[llength $guarded]} {
    set_dont_touch $guarded
  }
  shift_clock 1 $::env(ECO_CROSSING_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  shift_clock 0
  read_sdc $::env(CLU_SDC_FILE)
  set_propagated_clock [all_clocks]
  if {[llength $guarded]} {
    unset_dont_touch $guarded
  }
}

if {[dict get $misses shift_hold]} {
  eco_repair_shift_hold
  set shift_misses [eco_misses]
  dict for {kind missed} $shift_misses {
    dict set misses $kind [expr {[dict get $misses $kind] || $missed}]
  }
  eco_report "after shift-mode hold"
}

# HOLD PADS
# Hold repair pads an SRAM input at the pin itself, behind the gate where the accumulator's
# sum and the cache's spill data meet, so the sum's long path pays the spill path's padding.
# For every end that misses setup, the pads between that gate and the end are removed and
# delay cells go onto the input of the gate that the worst hold path takes, until hold is met
# with ECO_PAD_MARGIN again. An end whose two paths enter the gate by the same pin keeps
# its pads.
proc eco_single_input {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  expr {$inputs == 1}
}

proc eco_behind_merge {end_pin path} {
  set pins [lmap point [get_property $path points] {get_property $point pin}]
  set pads {}
  for {set index [expr {[llength $pins] - 2}]} {$index >= 1} {incr index -2} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [lindex $pins $index]]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
      return ""
    }
    if {![eco_single_input $inst]} {
      return [list $inst [get_full_name [lindex $pins [expr {$index - 1}]]] $pads]
    }
    if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]
        || ([string match hold* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]])} {
      lappend pads $inst
    }
  }
  return ""
}

proc eco_hold_path {end_pin} {
  lindex [find_timing_paths -to $end_pin -path_delay min] 0
}

set pad_margin $::env(ECO_PAD_MARGIN)
set pad_master sg13g2_dlygate4sd3_1
set moved_nets {}
set moved 0
set pad_count 0
set ends [lmap path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
  -slack_max $::env(ECO_SETUP_MARGIN) -sort_by_slack] {get_full_name [get_property $path endpoint]}]
foreach end_pin $ends {
  set path [lindex [find_timing_paths -to $end_pin -path_delay max] 0]
  if {$path eq ""} {
    continue
  }
  set merge [eco_behind_merge $end_pin $path]
  if {$merge eq "" || ![llength [lindex $merge 2]]} {
    continue
  }
  lassign $merge merge_inst setup_pin pads
  set hold_path [eco_hold_path $end_pin]
  if {$hold_path eq ""} {
    continue
  }
  set hold_merge [eco_behind_merge $end_pin $hold_path]
  if {$hold_merge eq "" || [lindex $hold_merge 0] ne $merge_inst || [lindex $hold_merge 1] eq $setup_pin} {
    continue
  }
  foreach pad $pads {
    foreach iterm [$pad getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend moved_nets [[$iterm getNet] getName]
      }
    }
  }
  remove_buffers {*}[lmap pad $pads {$pad getName}]
  for {set count 0} {$count < 6} {incr count} {
    set hold_path [eco_hold_path $end_pin]
    if {$hold_path eq "" || [get_property $hold_path slack] >= $pad_margin} {
      break
    }
    set hold_merge [eco_behind_merge $end_pin $hold_path]
    if {$hold_merge eq "" || [lindex $hold_merge 1] eq $setup_pin} {
      break
    }
    set name hold_moved_$pad_count
    insert_buffer -buffer_cell $pad_master -load_pins [get_pins [lindex $hold_merge 1]] \
      -buffer_name $name -net_name ${name}_net
    incr pad_count
  }
  incr moved
}
puts "ECO: pads moved off $moved ends, $pad_count delay cells on the short paths"
# A cell left to drive an SRAM pin without its pads can break the pin's slew limit.
if {$moved} {
  repair_design -slew_margin $::env(ECO_LIMIT_MARGIN) -cap_margin $::env(ECO_LIMIT_MARGIN)
}

eco_repair $misses
eco_buffer_sram_pins [eco_slow_sram_pins]
eco_buffer_slow_edges [eco_slow_nets]

# Functional repairs can take the margin back from a shift-mode hold path.
set shift_hold [eco_shift_hold]
puts [format "ECO after functional repairs: shift hold %.3f ns" $shift_hold]
if {$shift_hold < $::env(HOLD_SLACK_MARGIN)} {
  eco_repair_shift_hold
  eco_report "after the second shift-mode hold repair"
}
# SHIFT-MODE PORT HOLD
# The shift mode's port budgets count from the register nearest the mean scan_clk arrival, so a
# layout that moves that register can leave an input with little hold to the latest registers
# (+0.004 ns at sign-off and -0.001 ns flat on the layout of IR hot spots 3). The repair above
# leaves the ports untimed. This session reads those paths up to 0.2 ns worse than sign-off, so
# each input path of the shift mode with less than ECO_PAD_MARGIN of hold takes one small buffer
# at its end's data pin, where the end's functional setup slack carries it.
set port_pad_master sg13g2_buf_1
set port_pad_guard 0.3
proc eco_port_hold_ends {} {
  shift_clock 1 0.0 1
  set ends {}
  foreach path [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 500 \
      -endpoint_path_count 1 -slack_max $::env(ECO_PAD_MARGIN)] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  shift_clock 0
  read_sdc $::env(CLU_SDC_FILE)
  set_propagated_clock [all_clocks]
  return $ends
}

set port_pads 0
set port_kept 0
foreach end_pin [eco_port_hold_ends] {
  set setup_path [lindex [find_timing_paths -to [get_pins $end_pin] -path_delay max] 0]
  if {$setup_path eq "" || [get_property $setup_path slack] < $port_pad_guard} {
    incr port_kept
    continue
  }
  set name hold_port_$port_pads
  insert_buffer -buffer_cell $port_pad_master -load_pins [get_pins $end_pin] -buffer_name $name \
    -net_name ${name}_net
  incr port_pads
}
puts "ECO: $port_pads buffers on shift-mode input paths, $port_kept ends without the setup slack for one"
if {$port_pads} {
  eco_report "after the shift-mode port hold buffers"
}

detailed_placement
check_placement
eco_reroute $before $moved_nets
eco_report "after"

# MORE ROUNDS
# Routing the touched nets again can lengthen some of them past what the repair saw. On the
# layout of Top route 6, setup went from +0.088 ns before the routing round to -0.263 ns after
# it, with a net over its capacitance limit, and a second round took setup to -0.174 ns. Up to
# three more rounds repair the misses left on the new wires and route the nets that
# they touch again.
for {set round 2} {$round <= 4} {incr round} {
  set misses [eco_misses]
  if {![tcl::mathop::+ {*}[dict values $misses]]} {
    break
  }
  set before [eco_snapshot]
  remove_fillers
  global_route -start_incremental
  eco_repair $misses
  detailed_placement
  check_placement
  eco_reroute $before {}
  eco_report "after round $round"
}
puts [format "ECO after: shift hold %.3f ns" [eco_shift_hold]]
puts "ECO after: [llength [eco_port_hold_ends]] shift-mode input paths with less than ECO_PAD_MARGIN of hold"

write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
