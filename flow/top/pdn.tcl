# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# RING AND DIE GRID
# The ring stands 2 um off the core, because the partitions' abstract blocks TopMetal1 up
# to their edge and an inner rail closer than TopMetal1 spacing is dropped. Every tap lands
# on the west and east sides, and the TopMetal2 straps carry the current across the die, so
# the north and south sides only close the ring: 4.8 um of TopMetal2 each, in margins of
# four rows (floorplan.tcl), which left the spine 21 um more of the die's goal. The kit asks
# 5.0 um of space beside a TopMetal2 line wider than 5.0 um over a run of more than 50 um
# (rule TM2.bR), and the two rails run the die's width 2.0 um apart, so each stays narrower.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_ring -grid top -layers {TopMetal2 TopMetal1} -widths {4.8 13.0} -spacings {2.0 2.0} \
  -core_offsets {2.0 2.0}
# TopMetal2 carries the whole die's current from the rings to the spine, and no signal uses
# it, so each rail takes 20 um of every 50.
add_pdn_stripe -grid top -layer TopMetal2 -width 20.0 -pitch 50.0 -offset 20.0 -extend_to_core_ring

# SPINE GRID
# The spine's TopMetal1 straps come in VSS and VDD pairs. The tables' keep-outs cut the
# rows, so the spine is taken as spans between the keep-out edges, each with a pair just
# inside both of its ends, so that no rail runs on for long past its last strap. Where two
# spans meet, their end pairs become one (below).
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set pin_keepout 15.0
set side_keepout 5.0
set edges {}
set keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  if {[$master getName] eq "clu_part"} {
    lappend edges [expr {[string match *w [$inst getName]] ? $right : $left}]
  } elseif {[$master isBlock]} {
    set pins_east [expr {[$inst getOrient] eq "R90"}]
    lappend keepouts [list [expr {$left - ($pins_east ? $side_keepout : $pin_keepout)}] \
      [expr {$right + ($pins_east ? $pin_keepout : $side_keepout)}]]
  }
}
# Keep-outs that overlap, as those of tables back to back do, count as one.
set merged {}
foreach keepout [lsort -real -index 0 $keepouts] {
  if {[llength $merged] && [lindex $keepout 0] <= [lindex $merged end 1]} {
    lset merged end 1 [expr {max([lindex $merged end 1], [lindex $keepout 1])}]
  } else {
    lappend merged $keepout
  }
}
set edges [lsort -real -unique [concat $edges {*}$merged]]
set strap_width 4.0
set strap_spacing 2.0
set max_gap 75.6
set edge_gap 5.0
set pair [expr {2 * $strap_width + $strap_spacing}]
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
set pairs {}
foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
  set span [expr {$high - $low - 2 * $edge_gap - $pair}]
  set gaps [expr {max(1, int(ceil($span / $max_gap)))}]
  set pitch [expr {floor($span / $gaps / 0.01) * 0.01}]
  for {set i 0} {$i <= $gaps} {incr i} {
    lappend pairs [expr {$low + $edge_gap + $i * $pitch}]
  }
}
# Where two spans meet at a keep-out's edge, their end pairs stand 20 apart over the whole
# height of the spine. Both pairs' stacks take Metal2 to Metal4 tracks just where the links
# between the spine's columns pass round the tables' ends, and global routing overflowed
# there (Top route 6). Pairs closer than half the largest gap are merged into one between
# them, which still stands within 20 of the rails' ends beside the tables.
set merged_pairs {}
foreach x $pairs {
  if {[llength $merged_pairs] && $x - [lindex $merged_pairs end] < $max_gap / 2} {
    lset merged_pairs end [expr {([lindex $merged_pairs end] + $x) / 2}]
  } else {
    lappend merged_pairs $x
  }
}
# A stack's Metal2 and Metal4 pads (0.61 um for two cuts) block the tracks that they cover
# and, within the kit's spacing, those beside them: three tracks when a pad is centred on a
# track, two when it is centred between two. Each strap's centre, and so each stack, is put
# halfway between two of the 0.48 um Metal2 and Metal4 tracks (flow/common/tracks.tcl), and
# the two straps of a pair stand 13 tracks apart (Top route 7).
set track 0.48
set pair_step [expr {13 * $track}]
set strap_spacing [expr {$pair_step - $strap_width}]
foreach x $merged_pairs {
  set centre [expr {(floor(($x + $strap_width / 2) / $track) + 0.5) * $track}]
  set offset [expr {round(($centre - $core_left) / 0.005) * 0.005}]
  add_pdn_stripe -grid top -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $max_gap \
    -offset $offset -number_of_straps 1
}
puts "Spine straps: [llength $merged_pairs] pairs at [join [lmap x $merged_pairs {format %.2f $x}] {, }]."
# Each stack from a rail to a strap takes two cuts in a row, as in the partition, to leave
# Metal2 and Metal4 tracks for the routes that pass the tables.
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# PARTITIONS
define_pdn_grid -name partitions -macro -cells clu_part -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# ACCUMULATOR TABLES
# Turned by 90 degrees, the tables' Metal4 supply pins run east-west, so TopMetal1 straps
# cross them through stacked vias.
define_pdn_grid -name tables -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid tables -layer TopMetal1 -width 4.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid tables -layers {Metal4 TopMetal1}
add_pdn_connect -grid tables -layers {TopMetal1 TopMetal2}
