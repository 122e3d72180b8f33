# SCAN CHAIN PROCEDURES
# Shared by the partition's and the top's stitching (scan_stitch.tcl of each level). A flop is
# described by a list {instance x y pipe branch end}: its centre, whether it may be the first stage
# of a synchroniser (its output feeds only other flops' data pins), the clock net of its branch,
# and whether it may start or end a chain.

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

# Whether a flop's output feeds only other flops' data pins, as a synchroniser's first stage does.
proc scan_pipe {inst} {
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL" || [llength [$output getBTerms]]} {
    return 0
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "D"
        || ![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# The flop of FLOPS nearest to PLACE that may take that end of a chain (a chain's last flop must
# not be a synchroniser stage, and with LATCH_SAFE neither may its first), taken out of FLOPS. A chain's ends are chosen this way ahead of
# everything else, so that each starts and ends beside its pins whatever the placement.
proc scan_take_end {flops_name place last {latch_safe 0}} {
  upvar $flops_name flops
  set best -1
  set best_distance ""
  set index 0
  foreach flop $flops {
    lassign $flop inst x y pipe branch end
    if {$end && !(($last || $latch_safe) && $pipe)} {
      set distance [scan_distance $place [list $x $y]]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best < 0} {
    utl::error FLW 924 "No flop left to [expr {$last ? {end} : {start}}] a scan chain at $place."
  }
  set flop [lindex $flops $best]
  set flops [lreplace $flops $best $best]
  return $flop
}

# A tour of FLOPS from HERE: the branches nearest first, and the flops of each branch in
# nearest-neighbour order, so that a chain changes branch (and needs a lockup latch) seldom.
proc scan_tour {flops here} {
  set branches [dict create]
  foreach flop $flops {
    dict lappend branches [lindex $flop 4] $flop
  }
  set order {}
  while {[dict size $branches]} {
    set best ""
    foreach {branch members} $branches {
      set x 0.0
      set y 0.0
      foreach member $members {
        set x [expr {$x + [lindex $member 1]}]
        set y [expr {$y + [lindex $member 2]}]
      }
      set count [llength $members]
      set distance [scan_distance $here [list [expr {$x / $count}] [expr {$y / $count}]]]
      if {$best eq "" || $distance < $best_distance} {
        set best $branch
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
      lappend order $member
      set here [lrange $member 1 2]
    }
  }
  return $order
}

# FLOPS AHEAD OF A LATCH
# A lockup latch's data pin is no scan pin, so the flop ahead of it feeds the latch in every mode,
# and a synchroniser's first stage must feed its second stage alone. Where the flop before a change
# of branch may be such a stage, it changes places with the last flop of its run on the same
# branch that may not; the chain's first flop is never moved.
proc scan_latch_safe {order} {
  for {set index 1} {$index < [llength $order] - 1} {incr index} {
    set flop [lindex $order $index]
    if {![lindex $flop 3] || [lindex $flop 4] eq [lindex $order [expr {$index + 1}] 4]} {
      continue
    }
    for {set other [expr {$index - 1}]} {$other >= 1} {incr other -1} {
      set candidate [lindex $order $other]
      if {[lindex $candidate 4] ne [lindex $flop 4]} {
        break
      }
      if {![lindex $candidate 3]} {
        set order [lreplace $order $other $other $flop]
        set order [lreplace $order $index $index $candidate]
        break
      }
    }
  }
  return $order
}

# ORDER OF EVERY CHAIN
# HEADS and TAILS hold each chain's start and end places. Each chain takes the flop nearest its
# start and the flop nearest its end first; the rest are toured from the first start, cut into
# equal pieces, and each piece goes, in the direction that is shorter, to the chain whose ends
# it joins most closely. With LATCH_SAFE no flop that may be a synchroniser's first stage starts
# a chain or stands ahead of a lockup latch. Returns one list of flops for each chain, first to
# last.
proc scan_chain_orders {flops heads tails {latch_safe 0}} {
  set count [llength $heads]
  set firsts {}
  set lasts {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend lasts [scan_take_end flops [lindex $tails $chain] 1]
    lappend firsts [scan_take_end flops [lindex $heads $chain] 0 $latch_safe]
  }
  set order [scan_tour $flops [lindex $heads 0]]
  set total [llength $order]
  set pieces {}
  for {set piece 0} {$piece < $count} {incr piece} {
    set from [expr {round(double($piece) * $total / $count)}]
    set to [expr {round(double($piece + 1) * $total / $count) - 1}]
    lappend pieces [lrange $order $from $to]
  }

  set pairs {}
  for {set piece 0} {$piece < $count} {incr piece} {
    set members [lindex $pieces $piece]
    for {set chain 0} {$chain < $count} {incr chain} {
      set first [lrange [lindex $firsts $chain] 1 2]
      set last [lrange [lindex $lasts $chain] 1 2]
      if {[llength $members]} {
        set start [lrange [lindex $members 0] 1 2]
        set end [lrange [lindex $members end] 1 2]
        set forward [expr {[scan_distance $first $start] + [scan_distance $end $last]}]
        set backward [expr {[scan_distance $first $end] + [scan_distance $start $last]}]
      } else {
        set forward [scan_distance $first $last]
        set backward $forward
      }
      lappend pairs [list [expr {min($forward, $backward)}] $piece $chain [expr {$backward < $forward}]]
    }
  }
  set assigned [dict create]
  set taken [dict create]
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance piece chain reverse
    if {![dict exists $assigned $chain] && ![dict exists $taken $piece]} {
      set members [lindex $pieces $piece]
      if {$reverse} {
        set members [lreverse $members]
      }
      dict set assigned $chain $members
      dict set taken $piece $chain
    }
  }
  set orders {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set order [concat [list [lindex $firsts $chain]] [dict get $assigned $chain] [list [lindex $lasts $chain]]]
    if {$latch_safe} {
      set order [scan_latch_safe $order]
    }
    lappend orders $order
  }
  return $orders
}

# A lockup latch that holds DATA through the low phase of CLOCK, with the tie cell for its reset.
proc scan_lockup {block name data clock place} {
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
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

# STITCH ONE CHAIN
# HEAD is {net place clock}: the net that starts the chain, where it comes from and, where it
# leaves a block with a tree of its own, that block's clock net, after which a latch follows
# whatever the branch. A latch also goes in at every change of clock branch, halfway between the
# two flops. ENABLE is the scan enable net. The elements of the chain are appended to
# ELEMENTS_NAME as {kind name clock}; the returned list holds the chain's last net and place, the
# number of latches and the nets that SCD and SCE left.
proc scan_stitch_chain {block chain order head enable latch_prefix latch_count_name elements_name} {
  upvar $latch_count_name latch_count
  upvar $elements_name elements
  lassign $head previous previous_place previous_clock
  set force_latch [expr {$previous_clock ne ""}]
  set latches 0
  set left {}
  foreach flop $order {
    lassign $flop inst x y pipe branch
    set place [list $x $y]
    if {$force_latch || ($previous_clock ne "" && $branch ne $previous_clock)} {
      set middle [list [expr {([lindex $place 0] + [lindex $previous_place 0]) / 2}] \
        [expr {([lindex $place 1] + [lindex $previous_place 1]) / 2}]]
      set name ${latch_prefix}$latch_count
      set previous [scan_lockup $block $name $previous [$block findNet $previous_clock] $middle]
      lappend elements [list latch $name $previous_clock]
      incr latches
      incr latch_count
      set force_latch 0
    }
    foreach pin {SCD SCE} net [list $previous $enable] {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        lappend left [$iterm getNet]
        $iterm disconnect
      }
      $iterm connect $net
    }
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [scan_net $block [$inst getName]_scan_q]
    }
    lappend elements [list flop [$inst getName] $branch]
    set previous [$output getNet]
    set previous_clock $branch
    set previous_place $place
  }
  return [list $previous $previous_place $latches $left]
}

# The tie cells that held SCD and SCE low until stitching have nothing left to drive.
proc scan_clear_ties {nets} {
  foreach net [lsort -unique $nets] {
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
}

# The net behind the scan_en port's buffer, where the clock gates' test pins already are.
proc scan_enable_net {block} {
  set enable [[$block findBTerm scan_en] getNet]
  if {[llength [$enable getITerms]] == 1} {
    set port_buffer [[lindex [$enable getITerms] 0] getInst]
    if {[string match sg13g2_buf_* [[$port_buffer getMaster] getName]]} {
      set enable [[$port_buffer findITerm X] getNet]
    }
  }
  return $enable
}

# Where NET leaves the block: its port, or the port that the buffers and inverters it drives
# lead to (placement repair puts them on long port nets).
proc scan_port_place {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach current $frontier {
      if {[llength [$current getBTerms]]} {
        return [scan_centre [lindex [$current getBTerms] 0]]
      }
      foreach iterm [$current getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_} $master]} {
          set output [[$iterm getInst] findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  utl::error FLW 925 "Scan chain net [$net getName] reaches no port."
}
