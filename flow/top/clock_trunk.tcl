# CLOCK TRUNK
# The accumulator tables stand in the middle of the spine and block Metal1 to Metal4 over
# 784 um of its height, so a wire between the spine's west and east columns goes round their
# north or south end. The tree builder groups sinks by distance alone, and on one layout a
# branch crossed the tables twice, which took the flat skew from 0.645 to 0.805 ns. The
# trunk is therefore laid out here, before the tree: the root's loads are split by where they
# stand into the four partitions' clock pins and four regions of the spine (north of the
# tables, south of them, and the columns west and east of them), and each gets a tap buffer of
# its own at the mean place of its loads, or beside the partition's pin. The builder then
# builds the tree from the root to the eight taps and the leaves below each tap, so that no
# leaf net spans the tables. Everything is found by query: the root is the clk_core mux, the
# tables are the top's SRAMs and the partitions its hardened blocks.
proc trunk_um {value} {
  expr {$value / double([[ord::get_db_block] getDefUnits])}
}

proc trunk_centre {box} {
  list [trunk_um [expr {([$box xMin] + [$box xMax]) / 2}]] [trunk_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The region of a load of the root net, by the place of its pin: a partition copy's name, or
# north, south, west or east of the tables. A table's clock pin lies on its pin edge, which
# faces the column on its side.
proc trunk_region {iterm tables} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "clu_part"} {
    return [$inst getName]
  }
  lassign [trunk_centre [$iterm getBBox]] x y
  lassign $tables x_min y_min x_max y_max
  if {$y > $y_max} {
    return north
  }
  if {$y < $y_min} {
    return south
  }
  expr {$x < ($x_min + $x_max) / 2.0 ? "west" : "east"}
}

proc clock_trunk {} {
  set block [ord::get_db_block]
  set root_mux [$block findInst u_clk_core_mux.u_cell]
  if {$root_mux eq "NULL"} {
    utl::error FLW 950 "No clock root u_clk_core_mux.u_cell."
  }
  set root_net [[$root_mux findITerm X] getNet]

  # The tables' span, keep-outs included.
  set tables {}
  foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      if {![llength $tables]} {
        set tables [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lassign $tables x0 y0 x1 y1
      set tables [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  if {![llength $tables]} {
    utl::error FLW 951 "No accumulator table found."
  }
  set tables [lmap value $tables {trunk_um $value}]
  puts [format "clock trunk: tables span x %.1f to %.1f, y %.1f to %.1f um" \
    [lindex $tables 0] [lindex $tables 2] [lindex $tables 1] [lindex $tables 3]]

  set loads [dict create]
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    dict lappend loads [trunk_region $iterm $tables] $iterm
  }
  foreach region {north south west east} {
    if {![dict exists $loads $region]} {
      utl::error FLW 952 "No load of the clock root $region of the tables."
    }
  }
  set partitions [lsearch -all -inline -not -regexp [dict keys $loads] {^(north|south|west|east)$}]
  if {[llength $partitions] != 4} {
    utl::error FLW 953 "Clock root drives [llength $partitions] partition pins, not 4."
  }

  dict for {region iterms} $loads {
    if {$region in $partitions} {
      # Beside the partition's pin, 10 um into the spine.
      set iterm [lindex $iterms 0]
      lassign [trunk_centre [$iterm getBBox]] x y
      lassign [trunk_centre [$root_mux getBBox]] root_x
      set x [expr {$x + ($root_x > $x ? 10.0 : -10.0)}]
      set cell sg13g2_buf_8
      set name [string map {u_part_ ""} $region]
    } else {
      set x 0.0
      set y 0.0
      foreach iterm $iterms {
        lassign [trunk_centre [$iterm getBBox]] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
      }
      set x [expr {$x / [llength $iterms]}]
      set y [expr {$y / [llength $iterms]}]
      set cell sg13g2_buf_16
      set name $region
    }
    set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
      -buffer_name clk_tap_$name -net_name clk_tap_net_$name
    puts [format "clock trunk: tap %s at (%.1f, %.1f) um drives %d loads" clk_tap_$name $x $y [llength $iterms]]
  }
}
