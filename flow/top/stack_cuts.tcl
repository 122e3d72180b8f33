# STACK CUTS
# The spine's stacks from the Metal1 rails to TopMetal1 take two cuts a level, and
# Via1 to Via4 (20 ohm a cut) then carry a third of the drop at the hot spots under
# the power virus. Stacks on the rails of the large clock buffers, and around the
# clock root, get four cuts a level once the cells are placed, so that placement
# does not change. The west column beside the channel keeps two cuts, because the
# west partitions' links run north and south there and the wider pads take their
# Metal2 and Metal4 tracks (IR hot spots 3). The east column beside the channel keeps
# two cuts as well: the large clock buffers round the clock root, the trunk's among
# them, widened the stacks up to 60 um away, which cut the column at the tables'
# north-east corner, where the routes round the tables' north end turn, from 27 tracks
# to 18 (Top route 8).
# The clock root's reach is 60 um, as a
# buffer's: at 100 um it took in the strap pairs at the tables' north corners, where the
# routes from the tables' pins turn north, and global routing overflowed on the wider
# pads there (Top route 7).
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cut_count 4
set buffer_reach [expr {round(60.0 * $dbu)}]
set root_reach [expr {round(60.0 * $dbu)}]
set channel_reach [expr {round(250.0 * $dbu)}]
set clock_masters {sg13g2_buf_8 sg13g2_buf_16}

# SPINE GEOMETRY
set die [$block getDieArea]
set west_edge [$die xMin]
set table_west [$die xMax]
set table_east [$die xMin]
set east_edge [$die xMax]
set channel_low [$die yMin]
set channel_high [$die yMax]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master getName] eq "clu_part"} {
    if {[$inst getOrient] eq "R0"} {
      set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
      set east_edge [expr {min($east_edge, [$box xMin])}]
    }
    if {[$box yMin] > ([$die yMin] + [$die yMax]) / 2} {
      set channel_high [expr {min($channel_high, [$box yMin])}]
    } else {
      set channel_low [expr {max($channel_low, [$box yMax])}]
    }
  } elseif {[$master isBlock]} {
    set table_west [expr {min($table_west, [$box xMin])}]
    set table_east [expr {max($table_east, [$box xMax])}]
  }
}
set channel_centre [expr {($channel_low + $channel_high) / 2}]
set root_box [[$block findInst u_clk_core_mux.u_cell] getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
set root_y [expr {([$root_box yMin] + [$root_box yMax]) / 2}]

# RAILS OF THE LARGE CLOCK BUFFERS
# Each entry is a rail's y and the x range on it.
set rail_spans {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $clock_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach rail [list [$box yMin] [$box yMax]] {
    lappend rail_spans [list $rail [expr {$centre - $buffer_reach}] [expr {$centre + $buffer_reach}]]
  }
}

# STACKS TO WIDEN
set wide_vias [dict create]
set changes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      set via [$box getBlockVia]
      if {![$via hasParams]} {
        continue
      }
      set params [$via getViaParams]
      if {[[$params getCutLayer] getName] ni {Via1 Via2 Via3 Via4}
          || [$params getNumCutRows] != 1 || [$params getNumCutCols] != 2} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {(($x > $west_edge && $x < $table_west) || ($x > $table_east && $x < $east_edge))
          && abs($y - $channel_centre) < $channel_reach} {
        continue
      }
      set selected [expr {$x >= $table_west && abs($x - $root_x) <= $root_reach
        && abs($y - $root_y) <= $root_reach}]
      foreach span $rail_spans {
        lassign $span rail low high
        if {abs($rail - $y) < $dbu / 2 && $x >= $low && $x <= $high} {
          set selected 1
          break
        }
      }
      if {!$selected} {
        continue
      }
      set name [$via getName]
      if {![dict exists $wide_vias $name]} {
        $params setNumCutCols $cut_count
        set wide [odb::dbVia_create $block ${name}_wide]
        $wide setViaParams $params
        dict set wide_vias $name $wide
      }
      lappend changes [list $swire $box [dict get $wide_vias $name] $x $y [$box getWireShapeType]]
    }
  }
}
foreach change $changes {
  lassign $change swire box wide x y shape
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire $wide $x $y $shape
}
puts "Stack cuts: [llength $rail_spans] clock buffer rails, [llength $changes] vias widened to $cut_count cuts."
