# SCAN CHAINS
# Top chain 2p+h leaves partition p at its scan_out[2h+1], and the top's own scan flops are
# stitched between that pin and scan_out[2p+h] once the first global placement has put them
# in place. A lockup latch stands after each partition, at every change of clock branch and
# ahead of the clk_reg segment, which closes one chain.
set block [ord::get_db_block]
set db [ord::get_db]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set buffer_master [$db findMaster sg13g2_buf_2]
set partitions {u_part_nw u_part_ne u_part_sw u_part_se}
set chain_count [expr {2 * [llength $partitions]}]

proc scan_centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc scan_place {inst location} {
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
}

proc scan_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# The clock mux that a clock net comes from, through any clock gates.
proc scan_clock_source {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_mux2_* $master]} {
      return [$driver getName]
    }
    if {![string match sg13g2_*lgcp_* $master]} {
      return ""
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return ""
}

# PARTITION ENDS
# Each partition's last chain is cut from its scan_out port: the port net becomes the chain's
# tail, and the partition pin drives a net of its own that heads the chain.
set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set part [$block findInst [lindex $partitions [expr {$chain / 2}]]]
  if {$part eq "NULL"} {
    utl::error FLW 930 "No partition [lindex $partitions [expr {$chain / 2}]] for scan chain $chain."
  }
  set iterm [$part findITerm "scan_out\[[expr {2 * ($chain % 2) + 1}]\]"]
  set tail [$iterm getNet]
  if {$tail eq "NULL"} {
    utl::error FLW 931 "[$part getName]/[[$iterm getMTerm] getName] drives no net."
  }
  $iterm disconnect
  set head [scan_net $block scan_part_out_$chain]
  $iterm connect $head
  lappend heads [list $head [[$part findITerm clk_core] getNet] [scan_centre $iterm]]
  lappend tails $tail
}

# SCAN ENABLE
# The enable joins the net behind the port buffer, where the partitions and the clock gates'
# test pins already are. Placement repair then builds its buffer tree.
set enable [[$block findBTerm scan_en] getNet]
if {[llength [$enable getITerms]] == 1} {
  set port_buffer [[lindex [$enable getITerms] 0] getInst]
  if {[string match sg13g2_buf_* [[$port_buffer getMaster] getName]]} {
    set enable [[$port_buffer findITerm X] getNet]
  }
}

# FLOPS BY CLOCK BRANCH
# A flop whose output feeds only other flops' data pins may be the first stage of a
# synchroniser, and a chain must not end there.
set core_branches [dict create]
set reg_branches [dict create]
set flop_count 0
set reg_count 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    utl::error FLW 932 "Scan flop [$inst getName] has no clock."
  }
  set output [[$inst findITerm Q] getNet]
  set pipe 0
  if {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
    set pipe 1
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "D"
          || ![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
        set pipe 0
      }
    }
  }
  set member [list $inst {*}[scan_centre $inst] $pipe]
  switch -glob -- [scan_clock_source $clock] {
    *clk_core_mux* {
      dict lappend core_branches [$clock getName] $member
    }
    *clk_reg_mux* {
      dict lappend reg_branches [$clock getName] $member
      incr reg_count
    }
    default {
      utl::error FLW 933 "Scan flop [$inst getName] is clocked by neither clock mux."
    }
  }
  incr flop_count
}

# ORDER
# Branches are taken nearest first and the flops of each branch in nearest-neighbour order.
proc scan_order {branches here_name} {
  upvar $here_name here
  set order {}
  while {[dict size $branches]} {
    set best ""
    foreach {clock members} $branches {
      set x 0.0
      set y 0.0
      foreach member $members {
        set x [expr {$x + [lindex $member 1]}]
        set y [expr {$y + [lindex $member 2]}]
      }
      set count [llength $members]
      set distance [scan_distance $here [list [expr {$x / $count}] [expr {$y / $count}]]]
      if {$best eq "" || $distance < $best_distance} {
        set best $clock
        set best_distance $distance
      }
    }
    set members [dict get $branches $best]
    dict unset branches $best
    while {[llength $members]} {
      set nearest 0
      set nearest_distance ""
      set index 0
      foreach member $members {
        set distance [scan_distance $here [lrange $member 1 2]]
        if {$nearest_distance eq "" || $distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
        incr index
      }
      set member [lindex $members $nearest]
      set members [lreplace $members $nearest $nearest]
      lappend order [list [lindex $member 0] $best [lindex $member 3] [lrange $member 1 2]]
      set here [lrange $member 1 2]
    }
  }
  return $order
}

# The core flops are ordered from the north end of the die, so the tour ends in the south
# near the SPI target, and the clk_reg flops follow on from there.
set die [$block getDieArea]
set here [list [expr {([$die xMin] + [$die xMax]) / 2}] [$die yMax]]
set core_order [scan_order $core_branches here]
set reg_order [scan_order $reg_branches here]

# A chain may not end on a flop that could be a synchroniser's first stage.
proc scan_last_safe {order} {
  if {![llength $order] || ![lindex $order end 2]} {
    return $order
  }
  for {set index [expr {[llength $order] - 2}]} {$index >= 0 && [lindex $order $index 2]} {incr index -1} {}
  if {$index < 0} {
    utl::error FLW 934 "Every flop of a scan segment may be a synchroniser stage."
  }
  set entry [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $entry]]
}
set reg_order [scan_last_safe $reg_order]

# SPLIT
# The chains get equal shares of the top's flops. The last piece of the core order is short by
# the clk_reg flops, which go behind it, and each cut moves past any flop that may not end one.
set length [expr {($flop_count + $chain_count - 1) / $chain_count}]
set core_count [llength $core_order]
set cuts {0}
for {set piece 1} {$piece < $chain_count} {incr piece} {
  set cut [expr {min($piece * $length, $core_count)}]
  set cut [expr {max($cut, [lindex $cuts end] + 1)}]
  while {$cut < $core_count && [lindex $core_order [expr {$cut - 1}] 2]} {
    incr cut
  }
  lappend cuts $cut
}
lappend cuts $core_count
set pieces {}
for {set piece 0} {$piece < $chain_count} {incr piece} {
  lappend pieces [lrange $core_order [lindex $cuts $piece] [expr {[lindex $cuts [expr {$piece + 1}]] - 1}]]
}
if {![llength $reg_order]} {
  lset pieces end [scan_last_safe [lindex $pieces end]]
}
lset pieces end [concat [lindex $pieces end] $reg_order]

# Pieces and chains are paired nearest first, from each piece's first flop to the
# partition pin that heads the chain.
set pairs {}
for {set piece 0} {$piece < $chain_count} {incr piece} {
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend pairs [list [scan_distance [lindex $pieces $piece 0 3] [lindex $heads $chain 2]] $piece $chain]
  }
}
set assigned [dict create]
set taken [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance piece chain
  if {![dict exists $assigned $chain] && ![dict exists $taken $piece]} {
    dict set assigned $chain [lindex $pieces $piece]
    dict set taken $piece $chain
  }
}

# STITCH
proc scan_lockup {block masters name data clock place} {
  lassign $masters latch_master tie_master
  set latch [odb::dbInst_create $block $latch_master $name]
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  set tie_net [scan_net $block ${name}_high]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect $clock
  set latch_net [scan_net $block ${name}_q]
  [$latch findITerm Q] connect $latch_net
  scan_place $latch $place
  scan_place $tie $place
  return $latch_net
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-20s %-20s %7s %8s" chain from to flops latches]
set latch_count 0
set stitched {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $heads $chain] previous part_clock previous_place
  set elements [list [list block [lindex $partitions [expr {$chain / 2}]] [$part_clock getName]]]
  set previous_clock ""
  set chain_latches 0
  foreach entry [dict get $assigned $chain] {
    lassign $entry inst clock
    set place [scan_centre $inst]
    # A latch goes after the partition whatever the branch, because the partition's leaves
    # sit behind a tree of its own.
    if {$previous_clock eq "" || $clock ne $previous_clock} {
      set latch_clock [expr {$previous_clock eq "" ? $part_clock : [$block findNet $previous_clock]}]
      set middle [list [expr {([lindex $place 0] + [lindex $previous_place 0]) / 2}] \
        [expr {([lindex $place 1] + [lindex $previous_place 1]) / 2}]]
      set name scan_lockup_top_$latch_count
      set previous [scan_lockup $block [list $latch_master $tie_master] $name $previous $latch_clock $middle]
      lappend elements [list latch $name [$latch_clock getName]]
      incr chain_latches
      incr latch_count
    }
    foreach pin {SCD SCE} net [list $previous $enable] {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        lappend stitched [$iterm getNet]
        $iterm disconnect
      }
      $iterm connect $net
    }
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [scan_net $block [$inst getName]_scan_q]
    }
    lappend elements [list flop [$inst getName] $clock]
    set previous [$output getNet]
    set previous_clock $clock
    set previous_place $place
  }

  set tail [lindex $tails $chain]
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $tail
  if {[llength [$tail getBTerms]]} {
    scan_place $buffer [scan_centre [lindex [$tail getBTerms] 0]]
  } else {
    scan_place $buffer $previous_place
  }
  # Repair must not take the buffer out and leave a chain's last flop on the port net.
  $buffer setDoNotTouch 1
  set flops [expr {[llength $elements] - 1 - $chain_latches}]
  puts $report [format "%-6d %-20s %-20s %7d %8d" $chain [[lindex $heads $chain 0] getName] [$tail getName] \
    $flops $chain_latches]
  foreach element $elements {
    puts $report "  [join $element { }]"
  }
}
close $report

# The tie cells that held SCD and SCE low until now have nothing left to drive.
foreach net [lsort -unique $stitched] {
  if {[llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {!$loads && [llength $ties] == 1 && [[[lindex $ties 0] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
    odb::dbInst_destroy [lindex $ties 0]
    odb::dbNet_destroy $net
  }
}

global_connect
puts "Scan stitch: $flop_count top flops ($reg_count on clk_reg) in $chain_count chains of at most $length,\
  $latch_count lockup latches"
