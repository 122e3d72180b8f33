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
# The four copies are one block, so their clock pins should see one clock, and that clock is
# set against the top's own registers. Inside a copy the SRAM clock pins come first, up to two
# buffer stages early for their read paths, and its latest registers last; the partition's
# timing view gives both as the min and max clock tree paths from its pin. The flat skew is
# least when each copy's latest registers come with the top's latest or a little after them:
# the top's registers and tables then lie inside each copy's window, and the skew is the
# partition's own. Routing leaves the top's leaves later than the tree builder's estimate, by
# up to 0.3 ns, and the copies' single wires hardly so, so the copies are aligned here, on the
# extracted wires, at ECO_PART_CLOCK_AIM after the top's latest register (Clock tree 1): each
# copy's clock pin gets buffers in front of its driver while it is more than a buffer's delay
# early, and then the sizes of the driver and the buffer next to it that come nearest the aim.
proc eco_part_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "clu_part"} {
      lappend pins [get_pins [$inst getName]/clk_core]
    }
  }
  if {[llength $pins] != 4} {
    utl::error FLW 960 "[llength $pins] partition clock pins, not 4."
  }
  return $pins
}

# The partition's latest internal clock path (max_clock_tree_path of clk_core) at the slow
# corner, as a table over the pin's transition, from the slow timing view.
proc eco_part_tree_table {} {
  set views [lsearch -all -inline $::env(SLOW_LIB_FILES) */clu_part_slow_*.lib]
  if {[llength $views] != 1} {
    utl::error FLW 961 "No single slow timing view of clu_part in SLOW_LIB_FILES."
  }
  set file [open [lindex $views 0]]
  set text [read $file]
  close $file
  set pin [string first {pin("clk_core")} $text]
  set arc [string first {timing_type : max_clock_tree_path;} $text $pin]
  if {$pin < 0 || $arc < 0
      || ![regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
    utl::error FLW 962 "No max_clock_tree_path table for clk_core in [lindex $views 0]."
  }
  set start [string first "lu_table_template($template)" $text]
  if {$start < 0 || ![regexp -start $start {index_1\("([^"]+)"\)} $text -> index]} {
    utl::error FLW 962 "No index of $template in [lindex $views 0]."
  }
  list [split $index ,] [split $values ,]
}

proc eco_table_value {table slew} {
  lassign $table index values
  for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# The latest arrival at the top's own register clock pins, tables left out.
proc eco_top_latest {} {
  set latest ""
  foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell eq "clu_part" || [string match RM_IHPSG13* $cell]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e3 && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  if {$latest eq ""} {
    utl::error FLW 963 "No top register clocked by clk_core."
  }
  return $latest
}

# The SDC's late derate, which flat timing puts on the copies' internal clock paths as well.
proc eco_late_derate {} {
  set file [open $::env(CLU_SDC_FILE)]
  set text [read $file]
  close $file
  if {![regexp {set_timing_derate -late -cell_delay -net_delay ([0-9.]+)} $text -> derate]} {
    utl::error FLW 966 "No late derate in $::env(CLU_SDC_FILE)."
  }
  return $derate
}

# How much later each copy's latest registers come than the top's latest (negative: earlier).
proc eco_part_clock_offsets {{verbose 0}} {
  set table [eco_part_tree_table]
  set derate [eco_late_derate]
  set latest [eco_top_latest]
  set offsets {}
  foreach pin [eco_part_clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {![string is double -strict $slew]} {
      utl::error FLW 964 "No slew at [get_full_name $pin]."
    }
    set arrival [get_property $pin arrival_max_rise]
    set inside [expr {$derate * [eco_table_value $table $slew]}]
    if {$verbose} {
      puts [format "ECO: %s at %.3f ns, slew %.3f ns, %.3f ns inside; top's latest register %.3f ns" \
        [get_full_name $pin] $arrival $slew $inside $latest]
    }
    lappend offsets [get_full_name $pin] [expr {$arrival + $inside - $latest}]
  }
  return $offsets
}

proc eco_part_clock_miss {} {
  set miss 0.0
  foreach {name offset} [eco_part_clock_offsets] {
    set miss [expr {max($miss, abs($offset - $::env(ECO_PART_CLOCK_AIM)))}]
  }
  return $miss
}

proc eco_part_clock_report {when} {
  set parts {}
  foreach {name offset} [eco_part_clock_offsets 1] {
    lappend parts [format "%s %+.3f" [lindex [split $name /] 0] $offset]
  }
  puts "ECO $when: copies' latest registers against the top's latest (ns): [join $parts {, }]"
}

# The sizes, from the list, of the given cells whose arrival at the pin comes nearest the aim.
proc eco_size_nearest {name aim cells sizes} {
  set best ""
  set best_gap ""
  set choices [list {}]
  foreach cell $cells {
    set longer {}
    foreach choice $choices {
      foreach size $sizes {
        lappend longer [concat $choice [list $size]]
      }
    }
    set choices $longer
  }
  foreach choice $choices {
    foreach cell $cells size $choice {
      replace_cell $cell $size
    }
    set gap [expr {[dict get [eco_part_clock_offsets] $name] - $aim}]
    if {$best_gap eq "" || abs($gap) < abs($best_gap)} {
      set best $choice
      set best_gap $gap
    }
  }
  foreach cell $cells size $best {
    replace_cell $cell $size
  }
  list $best $best_gap
}

proc eco_align_part_clocks {} {
  set block [ord::get_db_block]
  set aim $::env(ECO_PART_CLOCK_AIM)
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  foreach pin [eco_part_clock_pins] {
    set name [get_full_name $pin]
    set copy [lindex [split $name /] 0]
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
    set inst [$block findInst [get_full_name $driver]]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      utl::error FLW 965 "$name is driven by [[$inst getMaster] getName], not a buffer."
    }
    set location [lmap value [$inst getLocation] {expr {$value / double([$block getDefUnits])}}]
    # A later round sizes again the buffer that an earlier one put in front of the driver (its
    # name has a number appended).
    set added {}
    set ahead [get_cells -quiet -of_objects [get_pins -quiet -of_objects \
      [get_nets -of_objects [get_pins [get_full_name $driver]/A]] -filter "direction==output"]]
    if {$ahead ne "" && [string match eco_clock_${copy}_* [get_full_name $ahead]]} {
      set added [list $ahead]
    }
    # Coarse: buffers in front of the driver while the copy is more than a buffer's delay early.
    while {[llength $added] < 6 && [dict get [eco_part_clock_offsets] $name] < $aim - 0.15} {
      set ahead [get_pins [get_full_name [expr {[llength $added] ? [lindex $added end] : $driver}]]/A]
      lappend added [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $ahead -location $location \
        -buffer_name eco_clock_${copy}_[llength $added] -net_name eco_clock_${copy}_net_[llength $added]]
    }
    # Fine: the sizes of the driver and of the buffer next to it. Without a buffer ahead, the
    # driver's size alone is tried first, and a buffer goes in only where the copy then stays
    # early by more than 0.04 ns, less than half a buffer's delay.
    if {![llength $added]} {
      lassign [eco_size_nearest $name $aim [list $driver] $sizes] best gap
      if {$gap < -0.04} {
        lappend added [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins [get_full_name $driver]/A] \
          -location $location -buffer_name eco_clock_${copy}_0 -net_name eco_clock_${copy}_net_0]
      }
    }
    if {[llength $added]} {
      lassign [eco_size_nearest $name $aim [list $driver [lindex $added 0]] $sizes] best gap
    }
    puts [format "ECO: %s from %s with %d buffers ahead, %+.3f ns from its aim" $name [join $best /] \
      [llength $added] $gap]
  }
}

eco_extract
eco_report "before"
set misses [eco_misses]
eco_part_clock_report before
dict set misses part_clock [expr {[eco_part_clock_miss] > $::env(ECO_PART_CLOCK_SPREAD) / 2.0}]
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
  eco_align_part_clocks
  eco_part_clock_report "after alignment"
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
# The copies' clock pins are aligned again where the new wires moved them off their aim.
for {set round 2} {$round <= 4} {incr round} {
  set misses [eco_misses]
  dict set misses part_clock [expr {[eco_part_clock_miss] > $::env(ECO_PART_CLOCK_SPREAD) / 2.0}]
  if {![tcl::mathop::+ {*}[dict values $misses]]} {
    break
  }
  set before [eco_snapshot]
  remove_fillers
  global_route -start_incremental
  if {[dict get $misses part_clock]} {
    eco_part_clock_report "round $round"
    eco_align_part_clocks
  }
  eco_repair $misses
  detailed_placement
  check_placement
  eco_reroute $before {}
  eco_report "after round $round"
}
eco_part_clock_report "after"
puts [format "ECO after: shift hold %.3f ns" [eco_shift_hold]]
puts "ECO after: [llength [eco_port_hold_ends]] shift-mode input paths with less than ECO_PAD_MARGIN of hold"

write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
