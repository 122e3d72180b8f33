# PORT GROUPS
# All ports are on the east edge, which also faces the spine in the mirrored partitions.
set block [ord::get_db_block]

proc bus_bits {block base {first 0} {count -1}} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      return [list $name]
    }
    if {[string first "$base\[" $name] == 0 && [regexp {\[(\d+)\]$} $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  if {$count < 0} {
    set count [llength $names]
  }
  return [lrange $names $first [expr {$first + $count - 1}]]
}

# The first half of each halo bus holds the slots of the north neighbor, the second half the south.
set halo_half [expr {[llength [bus_bits $block halo_out_data]] / 2}]

set ingress [concat [bus_bits $block ing_valid] [bus_bits $block ing_ready] [bus_bits $block ing_data] \
  [bus_bits $block ing_last] [bus_bits $block ing_abort]]
set configuration [concat [bus_bits $block cfg_valid] [bus_bits $block cfg_write] \
  [bus_bits $block cfg_addr] [bus_bits $block cfg_wdata] [bus_bits $block cfg_ready] \
  [bus_bits $block cfg_rvalid] [bus_bits $block cfg_rdata]]
set sequence [concat [bus_bits $block seq_start] [bus_bits $block seq_room] \
  [bus_bits $block seq_changed] [bus_bits $block seq_done]]
set halo_north [concat [bus_bits $block halo_out_data 0 $halo_half] \
  [bus_bits $block halo_in_data 0 $halo_half]]
set clock_reset [concat [bus_bits $block halo_out_valid] [bus_bits $block clk_core] \
  [bus_bits $block rst_n] [bus_bits $block halo_in_valid]]
set halo_south [concat [bus_bits $block halo_out_data $halo_half] \
  [bus_bits $block halo_in_data $halo_half]]
set egress [concat [bus_bits $block egr_valid] [bus_bits $block egr_ready] [bus_bits $block egr_data] \
  [bus_bits $block egr_last]]
set test [concat [bus_bits $block test_mode] [bus_bits $block scan_en] [bus_bits $block scan_in] \
  [bus_bits $block scan_out] [bus_bits $block bist_mode] [bus_bits $block bist_done] \
  [bus_bits $block bist_fail] [bus_bits $block part_id]]

set placed [llength [concat $ingress $configuration $sequence $halo_north $clock_reset $halo_south \
  $egress $test]]
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 901 "Pin groups hold $placed of [llength [$block getBTerms]] ports."
}

# TRACKS
# The clock, reset and halo groups are centred on the edge, because the north and south
# partitions of a side are the same block placed the same way up. No port faces a macro
# row: the slots end at the tallest macro, the gcell by which a macro may stand back from
# the core's edge (macros.tcl) and its pin keep-out.
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set track 0.42
set pitch 4
set tallest_macro 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set tallest_macro [expr {max($tallest_macro, [[$inst getMaster] getHeight] / double($dbu))}]
  }
}
set band [expr {$tallest_macro + 7.2 + 15.0}]
set top_slot [expr {int(floor(([$core yMax] / double($dbu) - $band) / $track)) - $pitch}]
set bottom_slot [expr {int(ceil(([$core yMin] / double($dbu) + $band) / $track)) + $pitch}]
set middle_slot [expr {int(round(([$core yMin] + [$core yMax]) / 2.0 / $dbu / $track))}]
set x [expr {[$die xMax] / double($dbu) - 0.5}]

proc place_group {names slot pitch x track} {
  foreach name $names {
    place_pin -pin_name $name -layer Metal3 -location [list $x [expr {$slot * $track}]] \
      -pin_size {1.0 0.2} -force_to_die_boundary
    incr slot -$pitch
  }
  return $slot
}

set centre [concat $halo_north $clock_reset $halo_south]
set centre_top [expr {$middle_slot + ([llength $halo_north] + [llength $clock_reset] / 2) * $pitch}]
set centre_bottom [expr {$centre_top - ([llength $centre] - 1) * $pitch}]
place_group $centre $centre_top $pitch $x $track

set above [list $ingress $configuration $sequence]
set below [list $egress $test]
set spare_above [expr {$top_slot - $centre_top - [llength [concat {*}$above]] * $pitch}]
set spare_below [expr {$centre_bottom - $bottom_slot - [llength [concat {*}$below]] * $pitch}]
if {$spare_above < 0 || $spare_below < 0} {
  utl::error FLW 902 "Ports do not fit on the east edge at $pitch tracks apart."
}

set slot $top_slot
foreach group $above {
  set slot [place_group $group $slot $pitch $x $track]
  incr slot [expr {-$spare_above / [llength $above]}]
}
set slot [expr {$centre_bottom - $pitch - $spare_below / [llength $below]}]
foreach group $below {
  set slot [place_group $group $slot $pitch $x $track]
  incr slot [expr {-$spare_below / [llength $below]}]
}
