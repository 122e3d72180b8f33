# CELL AREA AT THE FLOORPLAN
# The area is counted as the floorplan stage leaves it: every plain flop grown to its
# scan twin, one tie cell for every four of them, and every tie cell copied for each pin
# that it drives, as the tie fanout repair does.
proc floorplan_cell_area {block} {
  set db [ord::get_db]
  set dbu2 [expr {double([$block getDefUnits]) ** 2}]
  set tie_master [$db findMaster sg13g2_tielo]
  set tie_area [expr {[$tie_master getWidth] * [$tie_master getHeight] / $dbu2}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    set cell [expr {[$master getWidth] * [$master getHeight] / $dbu2}]

    if {[regexp {^sg13g2_dfrbpq?_\d+$} $name]} {
      set twin [$db findMaster sg13g2_s[string range $name 7 end]]
      set cell [expr {[$twin getWidth] * [$twin getHeight] / $dbu2 + $tie_area / 4}]
    } elseif {$name in {sg13g2_tiehi sg13g2_tielo}} {
      set loads 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
          set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
      }
      set cell [expr {max(1, $loads) * $cell}]
    }
    set area [expr {$area + $cell}]
  }
  return $area
}
