# SCAN CHAINS
# The partition's scan flops are stitched by location once the first global placement has put
# them in place. Each chain starts beside its scan_in port and ends beside its scan_out port,
# whatever the placement; in between, a chain takes the flops of one clock branch before it moves
# to the nearest next branch, and a lockup latch goes in wherever it changes branch, because each
# gated branch becomes a tree of its own with its own insertion delay. The procedures are in
# scan_chains.tcl, which the top's stitching shares.
source [file join [file dirname [info script]] scan_chains.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster sg13g2_buf_2]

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
set heads {}
set tails {}
set tail_places {}
foreach index $ports {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
  [$buffer findITerm A] connect [$bterm getNet]
  set head [scan_net $block scan_in_buffered_$index]
  [$buffer findITerm X] connect $head
  scan_place $buffer [scan_centre $bterm]
  $buffer setDoNotTouch 1
  lappend heads [list $head [scan_centre $bterm] ""]

  set bterm [$block findBTerm "scan_out\[$index\]"]
  set tail [$bterm getNet]
  foreach iterm [$tail getITerms] {
    set driver [$iterm getInst]
    if {[[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      $iterm disconnect
      odb::dbInst_destroy $driver
    }
  }
  lappend tails $tail
  lappend tail_places [scan_centre $bterm]
}

# SCAN ENABLE
# The enable joins the net behind the port buffer. Placement repair then builds its buffer tree.
set enable [scan_enable_net $block]

# FLOPS
# Every scan flop may start or end a chain, but none that may be a synchroniser's first stage
# ends one.
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    utl::error FLW 922 "Scan flop [$inst getName] has no clock."
  }
  lappend flops [list $inst {*}[scan_centre $inst] [scan_pipe $inst] [$clock getName] 1]
}
set flop_count [llength $flops]

# ORDER
# Chain k starts on the flop nearest scan_in[k] and ends on the flop nearest scan_out[k], so
# that neither port's path crosses the block. The rest are toured by clock branch and cut into
# equal pieces between those ends (scan_chain_orders).
set head_places {}
foreach head $heads {
  lappend head_places [lindex $head 1]
}
set orders [scan_chain_orders $flops $head_places $tail_places]

# STITCH
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-20s %-20s %7s %8s" chain from to flops latches]
set latch_count 0
set stitched {}
set length 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set elements {}
  lassign [scan_stitch_chain $block $chain [lindex $orders $chain] [lindex $heads $chain] $enable \
    scan_lockup_ latch_count elements] previous previous_place chain_latches left
  lappend stitched {*}$left
  set tail [lindex $tails $chain]
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $tail
  scan_place $buffer [lindex $tail_places $chain]
  $buffer setDoNotTouch 1
  set flops_on_chain [expr {[llength $elements] - $chain_latches}]
  set length [expr {max($length, $flops_on_chain)}]
  puts $report [format "%-6d %-20s %-20s %7d %8d" $chain [[lindex $heads $chain 0] getName] [$tail getName] \
    $flops_on_chain $chain_latches]
  foreach element $elements {
    puts $report "  [join $element { }]"
  }
}
close $report
scan_clear_ties $stitched

puts "Scan stitch: $flop_count flops in $chain_count chains of at most $length, $latch_count lockup latches"
