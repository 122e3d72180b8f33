# SCAN CHAINS
# The scan flops are stitched by location once the first global placement has put them
# in place. A chain takes the flops of one clock branch before it moves to the nearest
# next branch, and a lockup latch goes in wherever it changes branch, because each gated
# branch becomes a tree of its own with its own insertion delay. A level can set
# ::scan_heads and ::scan_tails (lists of nets) before this script to start or end its
# chains elsewhere than on its scan_in and scan_out ports.
set block [ord::get_db_block]
set db [ord::get_db]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set buffer_master [$db findMaster sg13g2_buf_2]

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

# PORTS
set ports {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  lappend ports $index
}
set chain_count [llength $ports]
if {!$chain_count} {
  utl::error FLW 920 "No scan_in port to start a chain from."
}
foreach index $ports {
  if {[$block findBTerm "scan_out\[$index\]"] eq "NULL"} {
    utl::error FLW 921 "scan_in\[$index\] has no scan_out\[$index\] to end on."
  }
}

# Port nets get a buffer of their own, and scan_out loses the tie cell that drives it. The
# buffers are kept from repair, which once removed one and left a flop on a bare port.
if {![info exists ::scan_heads]} {
  set ::scan_heads {}
  set ::scan_tails {}
  foreach index $ports {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
    [$buffer findITerm A] connect [$bterm getNet]
    set head [scan_net $block scan_in_buffered_$index]
    [$buffer findITerm X] connect $head
    scan_place $buffer [scan_centre $bterm]
    $buffer setDoNotTouch 1
    lappend ::scan_heads $head

    set tail [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$tail getITerms] {
      set driver [$iterm getInst]
      if {[[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
        $iterm disconnect
        odb::dbInst_destroy $driver
      }
    }
    lappend ::scan_tails $tail
  }
}

# SCAN ENABLE
# The enable joins the net behind the port buffer, where the clock gates' test pins
# already are. Placement repair then builds its buffer tree.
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
set branches [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    utl::error FLW 922 "Scan flop [$inst getName] has no clock."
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
  dict lappend branches [$clock getName] [list $inst {*}[scan_centre $inst] $pipe]
  incr flop_count
}

# ORDER
# Branches are taken nearest first, from the first scan_in port, and the flops of each
# branch in nearest-neighbour order.
set here [scan_centre [$block findBTerm "scan_in\[[lindex $ports 0]\]"]]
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
    set distance [scan_distance $here [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]]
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
    lappend order [list [lindex $member 0] $best [lindex $member 3]]
    set here [lrange $member 1 2]
  }
}

# SPLIT
# Chains are cut into equal lengths, each cut moved to the nearest flop that may end a chain.
set length [expr {($flop_count + $chain_count - 1) / $chain_count}]
set cuts {0}
for {set chain 1} {$chain < $chain_count} {incr chain} {
  set target [expr {round(double($chain) * $flop_count / $chain_count)}]
  for {set step 0} {$step < $flop_count} {incr step} {
    set cut [expr {$target + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
    if {$cut > [lindex $cuts end] && $cut < $flop_count && ![lindex $order [expr {$cut - 1}] 2]} {
      break
    }
  }
  lappend cuts $cut
}
lappend cuts $flop_count
if {[lindex $order end 2]} {
  set last [lindex $cuts end-1]
  for {set index [expr {$flop_count - 2}]} {$index >= $last && [lindex $order $index 2]} {incr index -1} {}
  if {$index < $last} {
    utl::error FLW 923 "Every flop of the last scan chain may be a synchroniser stage."
  }
  set entry [lindex $order $index]
  set order [concat [lreplace $order $index $index] [list $entry]]
}

# STITCH
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-20s %-20s %7s %8s" chain from to flops latches]
set latch_count 0
set stitched {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [lindex $::scan_heads $chain]
  set previous_clock ""
  set previous_place ""
  set chain_latches 0
  set elements {}
  foreach entry [lrange $order [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]] {
    lassign $entry inst clock
    set place [scan_centre $inst]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set name scan_lockup_$latch_count
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set tie_net [scan_net $block ${name}_high]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [$block findNet $previous_clock]
      set latch_net [scan_net $block ${name}_q]
      [$latch findITerm Q] connect $latch_net
      set middle [list [expr {([lindex $place 0] + [lindex $previous_place 0]) / 2}] \
        [expr {([lindex $place 1] + [lindex $previous_place 1]) / 2}]]
      scan_place $latch $middle
      scan_place $tie $middle
      lappend elements [list latch $name $previous_clock]
      set previous $latch_net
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

  set tail [lindex $::scan_tails $chain]
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $tail
  if {[llength [$tail getBTerms]]} {
    scan_place $buffer [scan_centre [lindex [$tail getBTerms] 0]]
    $buffer setDoNotTouch 1
  } else {
    scan_place $buffer $previous_place
  }
  set flops [expr {[llength $elements] - $chain_latches}]
  puts $report [format "%-6d %-20s %-20s %7d %8d" $chain [[lindex $::scan_heads $chain] getName] [$tail getName] \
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

puts "Scan stitch: $flop_count flops in $chain_count chains of at most $length, $latch_count lockup latches"
