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
