# NETLIST AREA
source [file join [file dirname [info script]] ../common/cell_area.tcl]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area [floorplan_cell_area $block]
set macro_area 0.0
set widest_macro 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu) ** 2}]
    set widest_macro [expr {max($widest_macro, [$master getWidth] / double($dbu))}]
  }
}

# CORE SIZE
# The width is the macro column, its 5 um keep-out and a 310 um strip of port-side logic.
# The height follows from the area at 63% utilisation.
set utilisation 0.63
set macro_keepout 5.0
set strip_width 310.0
set site_width 0.48
set row_height 3.78
set margin_x [expr {10 * $site_width}]
set margin_y $row_height

set core_area [expr {($cell_area + $macro_area) / $utilisation}]
set core_width [expr {ceil(($widest_macro + $macro_keepout + $strip_width) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
