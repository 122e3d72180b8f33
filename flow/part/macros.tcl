# MACROS BY ROLE
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height 3.78

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[string match *u_inq* $name]} {
    set input_queue $inst
  } elseif {[string match *u_outq* $name]} {
    set output_queue $inst
  } elseif {[regexp {lane\W*(\d)} $name -> lane]} {
    set table($lane) $inst
  } else {
    utl::error FLW 910 "Macro $name has no place in the partition floorplan."
  }
}

proc macro_height {inst} {
  set master [$inst getMaster]
  return [expr {[$master getHeight] / double([[$inst getBlock] getDefUnits])}]
}

# PLACEMENT
# Pins lie on the bottom edge in R0, so MX turns them north. The tables stand 1 um apart
# because both layouts carry Metal2 within 0.03 um of the edge they would share.
set middle [expr {$core_bottom + round(($core_top - $core_bottom) / 2.0 / $row_height) * $row_height}]
set table_gap 1.0

place_macro -macro_name [$input_queue getName] -orientation R0 -exact \
  -location [list $core_left [expr {$core_top - [macro_height $input_queue]}]]
place_macro -macro_name [$output_queue getName] -orientation MX -exact \
  -location [list $core_left $core_bottom]
place_macro -macro_name [$table(0) getName] -orientation MX -exact \
  -location [list $core_left [expr {$middle + $table_gap / 2}]]
place_macro -macro_name [$table(1) getName] -orientation R0 -exact \
  -location [list $core_left [expr {$middle - $table_gap / 2 - [macro_height $table(1)]}]]

# KEEP-OUTS
set pin_keepout 15.0
set side_keepout 5.0
foreach inst [list $input_queue $output_queue $table(0) $table(1)] {
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu) + $side_keepout}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set bottom [expr {max($core_bottom, $bottom - $pin_keepout)}]
    set top [expr {min($core_top, $top + $side_keepout)}]
  } else {
    set bottom [expr {max($core_bottom, $bottom - $side_keepout)}]
    set top [expr {min($core_top, $top + $pin_keepout)}]
  }
  create_blockage -region [list $left $bottom $right $top]
}
