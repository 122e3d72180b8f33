# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# The partition is fed only through its TopMetal1 straps, which are its supply pins
# and are crossed by the top's TopMetal2. The drop budget inside is 0.48% of 1.2 V
# (5.8 mV) at virus power. Taking 60 mW (50 mA) over 1.1 mm2 and three times that
# density in a hot spot (0.15 uA/um2), a VDD strap every 75.84 um serves a via stack for
# every 75.84 x 7.56 um of rows: 86 uA through at most 20 ohm of Via1 to TopVia1 is
# 1.7 mV, and the Metal1 rail between two straps adds 0.25 mV. The rest of the budget
# is left for the SRAM grid and for current that crowds near the spine.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# A stack's Metal2 and Metal4 pads (0.61 um for two cuts) block three tracks when centred on
# a track and two when centred between two, as at the top. The pitch is 79 pairs of the
# 0.48 um tracks and the first strap sits halfway between two, so every strap does.
set strap_pitch 75.84
set strap_width 4.0
set first_strap 20.40
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $first_strap

# EDGE STRAP
# The regular pitch leaves the VDD rails about 70 um past their last VDD strap at the
# core's east edge, which faces the spine and holds the ingress, and every copy's worst VDD
# drop stood there (IR hot spots 4). A net whose rails run on for more than half the pitch
# at that edge gets a strap 5 um inside it (IR hot spots 5). The VDD rails also start 58 um
# before their first strap at the west edge, where the SRAMs stand and the drop is low; a
# strap there overflowed global routing in the band between the SRAM rows.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set edge_gap 5.0
# Offsets are the straps' centres from the core's west edge, VSS first.
foreach net {VSS VDD} first [list $first_strap [expr {$first_strap + $strap_pitch / 2}]] {
  set last [expr {$first + floor(($core_width - $first - $strap_width / 2) / $strap_pitch) * $strap_pitch}]
  if {$core_width - $last > $strap_pitch / 2} {
    set centre [expr {$core_left + $core_width - $edge_gap - $strap_width / 2}]
    set offset [expr {(floor($centre / 0.48) + 0.5) * 0.48 - $core_left}]
    add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -nets $net \
      -offset $offset -number_of_straps 1
    puts [format "Edge strap: %s centred %.2f um from the core's west edge" $net $offset]
  }
}
# Each stack from a rail to a strap takes two cuts in a row. A stack as wide as the strap
# blocks about nine Metal2 and Metal4 tracks under every strap, which left global routing
# short of tracks along the straps.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# SRAM GRID
# The flow's grid does not reach the SRAMs' upright Metal4 supply pins, so Metal5 straps
# cross them.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
