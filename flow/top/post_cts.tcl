# CLOCK MUXES
# pre_cts.tcl kept the clock muxes from copies through the tree; the steps below put buffers
# and delay cells at their pins.
foreach name {u_clk_core_mux.u_cell u_clk_reg_mux.u_cell} {
  [[ord::get_db_block] findInst $name] setDoNotTouch 0
}

# SRAM CLOCK PINS
# An SRAM's read path binds, while its address and data pins have nanoseconds to spare, and
# the tree builder can clock an SRAM as late as its latest registers, which cost the read path
# 0.3 ns. Each SRAM clock pin moves up the tree by one buffer stage, onto the first net that
# has room for one more load under the fanout limit of 8. The partition moves its SRAMs' pins
# by up to two stages; at the top one stage leaves the tables' read paths 0.1 ns or more of
# slack, and keeps the tables later than the copies' SRAMs, so that the top's sinks lie inside
# each copy's window of clock arrivals and the flat skew is the partition's own (Clock tree 1).
set sram_levels 1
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

# SCAN CLOCK TRUNK
# scan_clk is no clock in the flow, so nothing buffers its 1.3 mm run from the south pin to
# the clock root, and its delay moved by 0.7 ns between stages. A buffer at the pin and
# repeaters along the way to the root's mux fix it, and the clk_reg mux hangs on the first.
source [file join [file dirname [info script]] shift_clock.tcl]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_mux [$block findInst u_clk_core_mux.u_cell]
set pin_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set pin_place [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
set mux_place [lmap value [$core_mux getLocation] {expr {$value / double($dbu)}}]
set trunk_cells [list [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets scan_clk] \
  -location [list [lindex $pin_place 0] [expr {[lindex $pin_place 1] + 5.0}]] \
  -buffer_name scan_clk_pin -net_name scan_clk_pin_net]]
set span [expr {abs([lindex $mux_place 1] - [lindex $pin_place 1]) + abs([lindex $mux_place 0] - [lindex $pin_place 0])}]
set repeaters [expr {int(ceil($span / 400.0)) - 1}]
for {set index 1} {$index <= $repeaters} {incr index} {
  set share [expr {double($index) / ($repeaters + 1)}]
  set x [expr {[lindex $pin_place 0] + $share * ([lindex $mux_place 0] - [lindex $pin_place 0])}]
  set y [expr {[lindex $pin_place 1] + $share * ([lindex $mux_place 1] - [lindex $pin_place 1])}]
  lappend trunk_cells [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins u_clk_core_mux.u_cell/A1] \
    -location [list $x $y] -buffer_name scan_clk_trunk_$index -net_name scan_clk_trunk_net_$index]
}
foreach cell $trunk_cells {
  [$block findInst [get_full_name $cell]] setDoNotTouch 1
}

# CLK_REG TREE DELAY
# In shift mode both trees run on scan_clk, and the clk_reg tree, which has only the SPI
# target and the crossing behind it, reaches its registers nearly 3 ns before the clk_core
# tree reaches the top's registers at the slow corner. The crossing would then miss hold
# in the capture cycle and spi_miso would leave far from the mean clock arrival. Delay cells
# at the root of the clk_reg tree bring its mean latency in shift mode to that of the top's
# clk_core registers, and hold is then repaired in shift mode as well. clk_reg is
# asynchronous to clk_core in operation, so the delay costs it nothing there.
set ::clock_tree_built 1
set reg_mux [$block findInst u_clk_reg_mux.u_cell]
set location [lmap value [$reg_mux getLocation] {expr {$value / double($dbu)}}]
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
  set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -net [get_nets [$root getName]] -location $location \
    -buffer_name clk_reg_delay_$stage -net_name clk_reg_delay_net_$stage]
  [$block findInst [get_full_name $cell]] setDoNotTouch 1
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
