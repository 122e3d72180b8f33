# SHIFT MODE CLOCKS
# The flow's SDC has no shift mode. These procedures set scan_clk up in place of the functional
# clocks, as the shift mode of sign-off has it, and measure the mean latency of the two trees.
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

# The SDC must be read again after shift_clock 0, because the functional clocks are gone.
# With a crossing margin, the clk_reg tree gets a clock of its own behind its mux, and paths
# between the two trees take that much more hold uncertainty than the others. With port budgets,
# the ports are timed against scan_clk as in sign-off's shift mode.
proc shift_clock {on {crossing_margin 0.0} {port_budgets 0}} {
  if {$on} {
    delete_clock [get_clocks {clk_core clk_reg}]
    unset_case_analysis [get_ports {test_mode scan_clk}]
    set_case_analysis 1 [get_ports test_mode]
    create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
    set_clock_uncertainty -setup 0.2 [get_clocks scan_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
    if {$crossing_margin > 0} {
      create_generated_clock -name scan_clk_reg -source [get_ports scan_clk] -divide_by 1 \
        [get_pins u_clk_reg_mux.u_cell/X]
      set_clock_uncertainty -setup 0.2 [get_clocks scan_clk_reg]
      set_clock_uncertainty -hold 0.05 [get_clocks scan_clk_reg]
      foreach {from to} {scan_clk scan_clk_reg scan_clk_reg scan_clk} {
        set_clock_uncertainty -hold [expr {0.05 + $crossing_margin}] -from [get_clocks $from] -to [get_clocks $to]
      }
    }
    set_propagated_clock [all_clocks]
    if {$port_budgets} {
      # The ports take sign-off's shift-mode budgets, from the procedure that the SDC defines.
      shift_port_budgets 40.0
    }
  } else {
    delete_clock [get_clocks scan_clk*]
    unset_case_analysis [get_ports test_mode]
    set_case_analysis 0 [get_ports {test_mode scan_clk}]
  }
}
