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
# Setup is repaired to ECO_SETUP_MARGIN, which covers the gap between this extraction and
# sign-off's, and to ECO_FLAT_SETUP_MARGIN more where a level sets it: flat timing of the whole
# die can read a path inside a partition worse than the partition's own sign-off does.
proc eco_setup_target {} {
  set target $::env(ECO_SETUP_MARGIN)
  if {[info exists ::env(ECO_FLAT_SETUP_MARGIN)] && $::env(ECO_FLAT_SETUP_MARGIN) ne ""} {
    set target [expr {$target + $::env(ECO_FLAT_SETUP_MARGIN)}]
  }
  return $target
}

# Slew and capacitance count as missed within ECO_LIMIT_MARGIN percent of their limits.
proc eco_misses {} {
  set margin [expr {$::env(ECO_LIMIT_MARGIN) / 100.0}]
  dict create \
    setup [expr {[worst_slack -max] < [eco_setup_target]}] \
    hold [expr {[worst_slack -min] < $::env(ECO_HOLD_MARGIN)}] \
    slew [expr {[sta::max_slew_check_slack_limit] < $margin}] \
    capacitance [expr {[sta::max_capacitance_check_slack_limit] < $margin}] \
    fanout [sta::max_fanout_violation_count]
}

# Slew, capacitance and fanout are repaired first, then setup, then hold, each where missed.
proc eco_repair {misses} {
  if {[dict get $misses slew] || [dict get $misses capacitance] || [dict get $misses fanout]} {
    repair_design -slew_margin $::env(ECO_LIMIT_MARGIN) -cap_margin $::env(ECO_LIMIT_MARGIN)
  }
  if {[dict get $misses setup]} {
    repair_timing -setup -setup_margin [eco_setup_target]
  }
  if {[dict get $misses hold]} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  }
}

proc eco_report {when} {
  puts [format "ECO %s: setup %.3f ns, hold %.3f ns, slew and capacitance %.0f%% and %.0f%% below their limits, %d fanout" \
    $when [worst_slack -max] [worst_slack -min] [expr {100 * [sta::max_slew_check_slack_limit]}] \
    [expr {100 * [sta::max_capacitance_check_slack_limit]}] [sta::max_fanout_violation_count]]
}

# SLOW EDGES
# A weak gate driving a long wire gives an edge of a nanosecond or more, and there a few percent
# of wire capacitance between this extraction and sign-off's moves the path by tens of
# picoseconds (a nand4_1 at 65 fF read 0.105 ns better here than at sign-off). On paths within
# ECO_SLOW_EDGE_WINDOW of the clock, a driver whose edge is slower than ECO_SLOW_EDGE gets a
# buffer after it.
proc eco_slow_nets {} {
  set nets [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_SLOW_EDGE_WINDOW) \
                  -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [get_property $pin slew_max] > $::env(ECO_SLOW_EDGE)} {
        set net [get_nets -of_objects $pin]
        dict set nets [get_full_name $net] $net
      }
    }
  }
  return $nets
}

proc eco_buffer_slow_edges {nets} {
  set count 0
  dict for {name net} $nets {
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -buffer_name edge_$count -net_name edge_net_$count
    incr count
  }
  puts "ECO: $count slow edges buffered"
}

# SRAM INPUT PINS
# The SRAMs' inputs allow 0.595 ns of edge at the slow corner, and repair_design can leave a
# pin just over it where a small gate drives a long wire to the macro (an o21ai_1 on
# u_table_ping A_ADDR[5], 0.608 ns at sign-off). Each SRAM input slower than
# ECO_SRAM_PIN_SLEW gets a buffer placed at the pin.
proc eco_slow_sram_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] > $::env(ECO_SRAM_PIN_SLEW)} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc eco_buffer_sram_pins {iterms} {
  set count 0
  foreach iterm $iterms {
    set name sram_pin_$count
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
      -buffer_name $name -net_name ${name}_net
    set box [$iterm getBBox]
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  puts "ECO: $count SRAM pins buffered at the pin"
}

# REROUTING
# Cells that exist now are recorded, so that the nets of new, resized or moved cells can be
# rerouted.
proc eco_snapshot {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $before
}

# The nets of cells that are new, resized or moved since the snapshot, and the nets named, lose
# their wires and are routed again. The router can stop with a few violations left; another
# call starts from its wires and usually clears them. Fill, supply connections and extraction
# follow.
proc eco_reroute {before extra_nets} {
  set block [ord::get_db_block]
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
  foreach name $extra_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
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

  set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
  for {set round 1} {$round <= 4} {incr round} {
    detailed_route -output_drc $drc_report -verbose 1
    set report [open $drc_report]
    set violations [regexp -all -line {^violation type:} [read $report]]
    close $report
    puts "ECO: routing round $round left $violations violations"
    if {$violations == 0} {
      break
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  eco_extract
}
