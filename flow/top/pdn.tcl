# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# RING AND DIE GRID
# The ring stands 2 um off the core, because the partitions' abstract blocks TopMetal1 up
# to their edge and an inner rail closer than TopMetal1 spacing is dropped. The north and
# south sides are 9 um of TopMetal2 to fit the margins.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_ring -grid top -layers {TopMetal2 TopMetal1} -widths {9.0 13.0} -spacings {2.0 2.0} \
  -core_offsets {2.0 2.0}
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -pitch 50.0 -offset 20.0 -extend_to_core_ring

# SPINE GRID
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 20.0
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# PARTITIONS
define_pdn_grid -name partitions -macro -cells clu_part -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# ACCUMULATOR TABLES
# Turned by 90 degrees, the tables' Metal4 supply pins run east-west, so TopMetal1 straps
# cross them through stacked vias.
define_pdn_grid -name tables -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid tables -layer TopMetal1 -width 4.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid tables -layers {Metal4 TopMetal1}
add_pdn_connect -grid tables -layers {TopMetal1 TopMetal2}
