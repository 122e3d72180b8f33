# MACROS BY ROLE
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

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

proc macro_width {inst} {
  expr {[[$inst getMaster] getWidth] / double([[$inst getBlock] getDefUnits])}
}

proc macro_height {inst} {
  expr {[[$inst getMaster] getHeight] / double([[$inst getBlock] getDefUnits])}
}

# PLACEMENT
# Lane 0 and the input queue take the north edge, lane 1 and the output queue the south
# edge, so that no macro stands between the lanes and the snapshot that both of them read.
# The queues sit at the east end, next to the ingress and egress ports. Pins lie on the
# bottom edge in R0, so MX turns the southern pair's pins north. Each pin edge lies on the
# global router's grid of gcells, 15 Metal2 tracks (7.2 um) from the die's origin, so the
# gcells in front of the pins are whole: flush with the core's edge, the row of gcells at a
# pin edge kept a sliver beside the macro, and the routes to the pins at the macro's corner
# overflowed it (Partition route 5). A macro then stands up to 7.2 um inside the core's edge,
# under its keep-out.
proc pin_edge_down {y} {
  expr {floor($y / 7.2 + 1e-6) * 7.2}
}
proc pin_edge_up {y} {
  expr {ceil($y / 7.2 - 1e-6) * 7.2}
}
set north_pins [pin_edge_down [expr {$core_top - [macro_height $table(0)]}]]
place_macro -macro_name [$table(0) getName] -orientation R0 -exact -location [list $core_left $north_pins]
set north_pins [pin_edge_down [expr {$core_top - [macro_height $input_queue]}]]
place_macro -macro_name [$input_queue getName] -orientation R0 -exact \
  -location [list [expr {$core_right - [macro_width $input_queue]}] $north_pins]
set south_pins [pin_edge_up [expr {$core_bottom + [macro_height $table(1)]}]]
place_macro -macro_name [$table(1) getName] -orientation MX -exact \
  -location [list $core_left [expr {$south_pins - [macro_height $table(1)]}]]
set south_pins [pin_edge_up [expr {$core_bottom + [macro_height $output_queue]}]]
place_macro -macro_name [$output_queue getName] -orientation MX -exact \
  -location [list [expr {$core_right - [macro_width $output_queue]}] [expr {$south_pins - [macro_height $output_queue]}]]

# KEEP-OUTS
set pin_keepout 15.0
set side_keepout 5.0
foreach inst [list $input_queue $output_queue $table(0) $table(1)] {
  set box [$inst getBBox]
  set left [expr {max($core_left, [$box xMin] / double($dbu) - $side_keepout)}]
  set right [expr {min($core_right, [$box xMax] / double($dbu) + $side_keepout)}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set bottom [expr {$bottom - $pin_keepout}]
    set top $core_top
  } else {
    set top [expr {$top + $pin_keepout}]
    set bottom $core_bottom
  }
  create_blockage -region [list $left $bottom $right $top]
}
