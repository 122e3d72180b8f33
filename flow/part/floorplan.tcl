# NETLIST AREA
source [file join [file dirname [info script]] ../common/cell_area.tcl]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area [floorplan_cell_area $block]
set macro_area 0.0
set tallest_macro 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu) ** 2}]
    set tallest_macro [expr {max($tallest_macro, [$master getHeight] / double($dbu))}]
    set width([$master getName]) [expr {[$master getWidth] / double($dbu)}]
  }
}

# CORE SIZE
# The north and south edges each hold a lane table and a queue side by side, which sets the
# width. The height follows from the area at 63% utilisation. Both SRAM layouts carry NWell
# and nBuLay up to their edges, and the kit wants 2.2 um of PWell between those of different
# macros, so the two stand 2.4 um apart.
set utilisation 0.63
set macro_gap 2.4
set site_width 0.48
set row_height 3.78
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set macro_row [expr {$width(RM_IHPSG13_1P_64x64_c2_bm_bist) + $macro_gap + $width(RM_IHPSG13_2P_256x32_c2_bm_bist)}]

set core_area [expr {($cell_area + $macro_area) / $utilisation}]
set core_width [expr {ceil($macro_row / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

# The ports use the east edge between the two macro rows and their pin keep-outs.
set free_edge [expr {$core_height - 2 * ($tallest_macro + 15.0)}]
set pin_span [expr {[llength [$block getBTerms]] * 4 * 0.42}]
if {$pin_span > $free_edge} {
  utl::error FLW 903 [format "Ports need %.0f um of the east edge and %.0f um is free." $pin_span $free_edge]
}

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
