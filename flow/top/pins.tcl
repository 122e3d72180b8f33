# PINS AT THE SPINE ENDS
# Neighbouring pins are two tracks apart and alternate between Metal2 and Metal4.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

proc bus_bits {block pattern} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set index [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : -1}]
      lappend bits [list $index $name]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc place_row {names centre y track} {
  set x [expr {$centre - ([llength $names] - 1) * $track}]
  set layers {Metal2 Metal4}
  set index 0
  foreach name $names {
    place_pin -pin_name $name -layer [lindex $layers [expr {$index % 2}]] \
      -location [list [expr {round($x / $track) * $track}] $y] -pin_size {0.2 1.0} -force_to_die_boundary
    set x [expr {$x + 2 * $track}]
    incr index
  }
}

set track 0.48
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set evt_data [bus_bits $block evt_tdata*]
set half [expr {[llength $evt_data] / 2}]
set north [concat [lrange $evt_data 0 [expr {$half - 1}]] [bus_bits $block evt_tvalid] [bus_bits $block clk_core] \
  [bus_bits $block evt_tready] [bus_bits $block evt_tlast] [lrange $evt_data $half end]]
set south [concat [bus_bits $block test_mode] [bus_bits $block scan_en] [bus_bits $block scan_in*] \
  [bus_bits $block scan_out*] [bus_bits $block bist_*] [bus_bits $block scan_clk] [bus_bits $block rst_core_n] \
  [bus_bits $block clu_t*] [bus_bits $block spi_*] [bus_bits $block clk_reg] [bus_bits $block rst_reg_n]]

set placed [llength [concat $north $south]]
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 912 "Pin rows hold $placed of [llength [$block getBTerms]] ports."
}
place_row $north $centre [expr {[$die yMax] / double($dbu) - 0.5}] $track
place_row $south $centre [expr {[$die yMin] / double($dbu) + 0.5}] $track
