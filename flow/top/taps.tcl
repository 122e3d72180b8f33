# SUPPLY TAPS
# The taps are the top's only supply pins, each 80 um of its own rail of the ring: the width
# of the kit's supply pad (sg13g2_IOPadVdd and sg13g2_IOPadVss, 80 um), whose core-side
# supply lands on the ring across that width.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set height [expr {[$die yMax] - [$die yMin]}]
set tap_length [expr {80 * $dbu}]
set layer [[ord::get_db_tech] findLayer TopMetal1]

proc ring_rail {net layer low high} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer && [$box xMin] >= $low && [$box xMax] <= $high
          && [$box getDY] > [$box getDX]} {
        return [list [$box xMin] [$box xMax]]
      }
    }
  }
  utl::error FLW 913 "No ring rail of [$net getName] between $low and $high."
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set west [ring_rail $net $layer [$die xMin] [$core xMin]]
  set east [ring_rail $net $layer [$core xMax] [$die xMax]]
  foreach {rail part whole} [list $west 1 6 $west 1 2 $west 5 6 $east 1 4 $east 3 4] {
    set y [expr {[$die yMin] + $height * $part / $whole}]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [lindex $rail 0] [expr {$y - $tap_length / 2}] \
      [lindex $rail 1] [expr {$y + $tap_length / 2}]
    $pin setPlacementStatus FIRM
  }
}

write_def $::env(RESULTS_DIR)/2_floorplan.def
