# SCAN CHAINS
# Top chain 2p+h leaves partition p at its scan_out[2h+1], and the top's own scan flops are
# stitched between that pin and scan_out[2p+h] once the first global placement has put them
# in place. Each chain starts beside the partition pin and ends beside its port, whatever the
# placement. A lockup latch stands after each partition and at every change of clock branch,
# the clk_reg flops' branches among them. The procedures are shared with the partition
# (common/scan_chains.tcl).
source [file join [file dirname [info script]] .. common scan_chains.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster sg13g2_buf_2]
set partitions {u_part_nw u_part_ne u_part_sw u_part_se}
set chain_count [expr {2 * [llength $partitions]}]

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
set tail_places {}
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
  lappend heads [list $head [scan_centre $iterm] [[[$part findITerm clk_core] getNet] getName]]
  lappend tails $tail
  lappend tail_places [scan_port_place $tail]
}

# SCAN ENABLE
# The enable joins the net behind the port buffer, where the partitions and the clock gates'
# test pins already are. Placement repair then builds its buffer tree.
set enable [scan_enable_net $block]

# FLOPS
# Only clk_core flops start or end a chain: a clk_reg flop at a chain's end would drive a scan_out
# port or take a partition's scan_out, both timed on clk_core. Nor does a flop that may be a
# synchroniser's first stage end one.
set flops {}
set reg_count 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    utl::error FLW 932 "Scan flop [$inst getName] has no clock."
  }
  switch -glob -- [scan_clock_source $clock] {
    *clk_core_mux* {
      set end 1
    }
    *clk_reg_mux* {
      set end 0
      incr reg_count
    }
    default {
      utl::error FLW 933 "Scan flop [$inst getName] is clocked by neither clock mux."
    }
  }
  lappend flops [list $inst {*}[scan_centre $inst] [scan_pipe $inst] [$clock getName] $end]
}
set flop_count [llength $flops]

# ORDER
# Chain 2p+h starts on the clk_core flop nearest the partition pin that it leaves and ends on the
# clk_core flop nearest its scan_out port. The rest, clk_reg flops among them, are toured by clock
# branch and cut into equal pieces between those ends (scan_chain_orders), so the clk_reg flops
# lie inside chains, behind a lockup latch and ahead of one, and no layout moves a chain's end
# onto them. No flop that may be a synchroniser's first stage starts a chain or stands ahead of a
# lockup latch, since the latch's data pin would be a second load on it: one layout put the
# first stages of the crossing's request synchroniser and of the clk_reg reset synchroniser
# ahead of latches, and sign-off's crossings check failed (Scan chains 1).
set head_places {}
foreach head $heads {
  lappend head_places [lindex $head 1]
}
set orders [scan_chain_orders $flops $head_places $tail_places 1]

# STITCH
# A latch goes after each partition whatever the branch, because the partition's leaves sit
# behind a tree of its own.
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-20s %-20s %7s %8s" chain from to flops latches]
set latch_count 0
set stitched {}
set length 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head [lindex $heads $chain]
  set elements [list [list block [lindex $partitions [expr {$chain / 2}]] [lindex $head 2]]]
  lassign [scan_stitch_chain $block $chain [lindex $orders $chain] $head $enable \
    scan_lockup_top_ latch_count elements] previous previous_place chain_latches left
  lappend stitched {*}$left
  set tail [lindex $tails $chain]
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $tail
  scan_place $buffer [lindex $tail_places $chain]
  # Repair must not take the buffer out and leave a chain's last flop on the port net.
  $buffer setDoNotTouch 1
  set flops_on_chain [expr {[llength $elements] - 1 - $chain_latches}]
  set length [expr {max($length, $flops_on_chain)}]
  puts $report [format "%-6d %-20s %-20s %7d %8d" $chain [[lindex $head 0] getName] [$tail getName] \
    $flops_on_chain $chain_latches]
  foreach element $elements {
    puts $report "  [join $element { }]"
  }
}
close $report
scan_clear_ties $stitched

global_connect
puts "Scan stitch: $flop_count top flops ($reg_count on clk_reg) in $chain_count chains of at most $length,\
  $latch_count lockup latches"
