# SRAM CLOCK PINS
# An SRAM's read path binds, while its address and data pins have nanoseconds to spare, and
# the tree builder can clock an SRAM as late as its latest registers, which cost the read path
# 0.3 ns. Each SRAM clock pin moves up the tree by up to two buffer stages, onto the first net
# that has room for one more load under the fanout limit of 8.
set sram_levels 2
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend srams $inst
  }
}
foreach inst $srams {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match *CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    set target $net
    for {set level 0} {$level < $sram_levels} {incr level} {
      set driver [$target getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set parent [[[$driver getInst] findITerm A] getNet]
      if {[llength [$parent getITerms]] + [llength [$parent getBTerms]] > 8} {
        break
      }
      set target $parent
    }
    if {$target ne $net} {
      $iterm disconnect
      $iterm connect $target
      # A leaf buffer left with no load goes.
      if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy [[$net getFirstOutput] getInst]
        odb::dbNet_destroy $net
      }
    }
  }
}

# SHIFT MODE
# In shift mode both trees run on scan_clk, and the clk_reg tree, which has only the SPI
# target and the crossing behind it, reaches its registers nearly 3 ns before the clk_core
# tree reaches the top's registers at the slow corner. The crossing would then miss hold
# in the capture cycle and spi_miso would leave far from the mean clock arrival. Delay cells
# at the root of the clk_reg tree bring its mean latency in shift mode to that of the top's
# clk_core registers, and hold is then repaired in shift mode as well. clk_reg is
# asynchronous to clk_core in operation, so the delay costs it nothing there.
proc tree_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_mux2_* $master]} {
      return [$inst getName]
    }
    set input [$inst findITerm [expr {[string match sg13g2_*lgcp_* $master] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc tree_means {block} {
  set sums [dict create]
  foreach pin [all_registers -clock scan_clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    set arrival [get_property $pin arrival_max_rise]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![string is double -strict $arrival]
        || abs($arrival) > 1000.0} {
      continue
    }
    set source [tree_source [$iterm getNet]]
    if {![dict exists $sums $source]} {
      dict set sums $source {0.0 0}
    }
    lassign [dict get $sums $source] total count
    dict set sums $source [list [expr {$total + $arrival}] [expr {$count + 1}]]
  }
  set means [dict create]
  dict for {source entry} $sums {
    dict set means $source [expr {[lindex $entry 0] / [lindex $entry 1]}]
  }
  foreach source {u_clk_core_mux.u_cell u_clk_reg_mux.u_cell} {
    if {![dict exists $means $source]} {
      utl::error FLW 940 "No register measured behind $source in shift mode."
    }
  }
  expr {[dict get $means u_clk_core_mux.u_cell] - [dict get $means u_clk_reg_mux.u_cell]}
}

# The flow's SDC has no shift mode, so scan_clk takes the place of the functional clocks
# here, and the SDC is read again below.
proc shift_clock {on} {
  if {$on} {
    delete_clock [get_clocks {clk_core clk_reg}]
    unset_case_analysis [get_ports {test_mode scan_clk}]
    set_case_analysis 1 [get_ports test_mode]
    create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
    set_clock_uncertainty -setup 0.2 [get_clocks scan_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
    set_propagated_clock [get_clocks scan_clk]
  } else {
    delete_clock [get_clocks scan_clk]
    unset_case_analysis [get_ports test_mode]
    set_case_analysis 0 [get_ports {test_mode scan_clk}]
  }
}

set ::clock_tree_built 1
set block [ord::get_db_block]
set reg_mux [$block findInst u_clk_reg_mux.u_cell]
set location [lmap value [$reg_mux getLocation] {expr {$value / double([$block getDefUnits])}}]
estimate_parasitics -placement
shift_clock 1
set shortfall [tree_means $block]
puts [format "clk_reg tree: %.3f ns short of the clk_core registers in shift mode" $shortfall]
set step ""
for {set stage 0} {$stage < 16} {incr stage} {
  if {$shortfall <= 0 || ($step ne "" && $shortfall < $step / 2)} {
    break
  }
  set root [[$reg_mux findITerm X] getNet]
  insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -net [get_nets [$root getName]] -location $location \
    -buffer_name clk_reg_delay_$stage -net_name clk_reg_delay_net_$stage
  estimate_parasitics -placement
  set previous $shortfall
  set shortfall [tree_means $block]
  set step [expr {$previous - $shortfall}]
}
puts [format "clk_reg tree: %.3f ns short after %d delay cells" $shortfall $stage]
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
shift_clock 0
detailed_placement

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
