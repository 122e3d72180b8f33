# PARTITIONS
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set channel $::env(TOP_CHANNEL)

set tables {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "clu_part"} {
    set part([string range [$inst getName] end-1 end]) $inst
    set part_width [expr {[$master getWidth] / double($dbu)}]
    set part_height [expr {[$master getHeight] / double($dbu)}]
  } elseif {[$master isBlock]} {
    lappend tables $inst
  }
}
if {[lsort [array names part]] ne {ne nw se sw}} {
  utl::error FLW 911 "Expected the partitions u_part_nw, u_part_ne, u_part_sw and u_part_se."
}

set north_bottom [expr {$core_bottom + $part_height + $channel}]
set east_left [expr {$core_right - $part_width}]
place_macro -macro_name [$part(sw) getName] -orientation R0 -exact -location [list $core_left $core_bottom]
place_macro -macro_name [$part(nw) getName] -orientation R0 -exact -location [list $core_left $north_bottom]
place_macro -macro_name [$part(se) getName] -orientation MY -exact -location [list $east_left $core_bottom]
place_macro -macro_name [$part(ne) getName] -orientation MY -exact -location [list $east_left $north_bottom]

# CHANNELS
# The channels between north and south partitions carry routes only. Rows that lie in
# them are cut back to the spine, so they get no cells and no rails.
set channel_bottom [expr {$core_bottom + $part_height}]
set spine_left [expr {$core_left + $part_width}]
create_blockage -region [list $core_left $channel_bottom $spine_left $north_bottom]
create_blockage -region [list $east_left $channel_bottom $core_right $north_bottom]

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $channel_bottom * $dbu || [$box yMax] > $north_bottom * $dbu} {
    continue
  }
  set site [$row getSite]
  set sites [expr {int(round(($east_left - $spine_left) * $dbu / [$site getWidth]))}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {int(round($spine_left * $dbu))}] [$box yMin] $orient \
    HORIZONTAL $sites [$site getWidth]
}

# ACCUMULATOR TABLES
# R90 turns the pin edge east and MXR90 west, so the tables stand back to back, at least
# 2.4 um apart for the kit's PWell width between their wells (NW.b1 failed at 1 um). Their
# pin edges lie on the global router's grid of gcells, 15 Metal2 tracks (7.2 um) from the
# die's origin, so the gcells in front of the pins are whole. Off the grid, the column of
# gcells at each pin edge kept a sliver of 0.92 um beside the table, with two tracks that
# the routes to the pins at the tables' corners overflowed (Top route 7). The gap is then
# 8.08 um. Their north ends lie on the grid too, about 60 um below the channel between the
# partitions, so that the gcells above them are whole; that leaves the whole width of the
# spine's south end to the sorter and the south pins.
set spine_centre [expr {($core_left + $part_width + $east_left) / 2.0}]
set gcell 7.2
set table_top [expr {floor(($channel_bottom - 60.0) / $gcell) * $gcell}]
set min_gap 2.4
set pin_keepout 15.0
set side_keepout 5.0

set table_width 0.0
foreach inst $tables {
  set table_width [expr {max($table_width, [[$inst getMaster] getHeight] / double($dbu))}]
}
set span [expr {ceil((2 * $table_width + $min_gap) / $gcell) * $gcell}]
set pins_west [expr {round(($spine_centre - $span / 2) / $gcell) * $gcell}]
set pins_east [expr {$pins_west + $span}]
foreach inst $tables {
  set master [$inst getMaster]
  set width [expr {[$master getHeight] / double($dbu)}]
  set length [expr {[$master getWidth] / double($dbu)}]
  set bottom [expr {round(($table_top - $length) / 0.005) * 0.005}]
  if {[string match *ping* [$inst getName]]} {
    set left $pins_west
    place_macro -macro_name [$inst getName] -orientation MXR90 -exact -location [list $left $bottom]
    set keepout [list [expr {$left - $pin_keepout}] [expr {$left + $width + $side_keepout}]]
  } else {
    set left [expr {$pins_east - $width}]
    place_macro -macro_name [$inst getName] -orientation R90 -exact -location [list $left $bottom]
    set keepout [list [expr {$left - $side_keepout}] [expr {$left + $width + $pin_keepout}]]
  }
  create_blockage -region [list [lindex $keepout 0] [expr {$bottom - $side_keepout}] \
    [lindex $keepout 1] [expr {$bottom + $length + $side_keepout}]]
}
puts [format "Tables: pin edges at %.2f and %.2f um, %.2f um apart" $pins_west $pins_east \
  [expr {$span - 2 * $table_width}]]

# CLOCK ROOT
# The test clock mux of clk_core is the root of the tree. It is fixed at the spine centre,
# level with the channel, so that the four branches to the partitions' clock pins are alike.
set root [$block findInst u_clk_core_mux.u_cell]
if {$root eq "NULL"} {
  utl::error FLW 914 "No clock mux u_clk_core_mux.u_cell to place at the clock root."
}
set root_y [expr {round(($core_bottom + $core_top) / 2.0 * $dbu)}]
set root_x [expr {round($spine_centre * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $root_y && $root_y < [$box yMax] && [$box xMin] <= $root_x && $root_x < [$box xMax]} {
    set site_width [[$row getSite] getWidth]
    set root_x [expr {[$box xMin] + ($root_x - [$box xMin]) / $site_width * $site_width}]
    $root setOrient [$row getOrient]
    $root setLocation $root_x [$box yMin]
    $root setPlacementStatus FIRM
    break
  }
}
if {[$root getPlacementStatus] ne "FIRM"} {
  utl::error FLW 915 "No row under the spine centre for the clock root."
}
