# NETLIST AREA
source [file join [file dirname [info script]] ../common/cell_area.tcl]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area [floorplan_cell_area $block]
set table_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "clu_part"} {
    set part_width [expr {[$master getWidth] / double($dbu)}]
    set part_height [expr {[$master getHeight] / double($dbu)}]
  } elseif {[$master isBlock]} {
    set table_area [expr {$table_area + [$master getWidth] * [$master getHeight] / double($dbu) ** 2}]
  }
}

# DIE
# The ring and margins are rounded up to whole sites and rows, so that the partitions
# sit exactly on the core's edges. The north and south margins hold the ring's two
# TopMetal2 rails, each 2 um off the one inside it and narrower than the 5.0 um above which
# the kit's rule TM2.bR asks 5.0 um of space beside it (pdn.tcl).
set site_width 0.48
set row_height 3.78
set ring [expr {ceil(30.0 / $site_width) * $site_width}]
set ns_ring_width 4.8
set margin [expr {ceil((2 * (2.0 + $ns_ring_width)) / $row_height) * $row_height}]
set channel $::env(TOP_CHANNEL)
set core_height [expr {ceil((2 * $part_height + $channel) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]

# SPINE
# The spine is as wide as the die's goal of 9,360,000 um2 allows, in whole sites, because its
# columns beside the tables carry the routes from the south partitions' pins to the spine
# centre, and the links between the columns pass round the tables' ends. At 420 um they
# overflowed at global routing, at 500 um they still did beside the tables' north end, and
# at 544.8 um (22.68 um margins) by 73 tracks round the tables' corners (Top route 6).
set utilisation 0.63
set die_goal 9360000.0
set spine_sites [expr {int(floor(($die_goal / $die_height - 2 * $ring - 2 * $part_width) / $site_width))}]
set spine_area [expr {($cell_area + $table_area) / $utilisation}]
set spine_width [expr {max($spine_sites, int(ceil($spine_area / $core_height / $site_width))) * $site_width}]
set die_width [expr {2 * $ring + 2 * $part_width + $spine_width}]

puts [format "Floorplan: cells %.0f um2, tables %.0f um2, spine %.2f um, die %.2f x %.2f um" \
  $cell_area $table_area $spine_width $die_width $die_height]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $ring $margin [expr {$die_width - $ring}] [expr {$die_height - $margin}]]
