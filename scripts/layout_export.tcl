# INPUTS
# Layouts before the final stage have no netlist or SPEF of their own. This writes both from the
# stage's database, with wires estimated from the placement, for the flat checks.
foreach name {CHECK_ODB CHECK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "layout_export.tcl: $name is not set"
    exit 1
  }
}
if {![file isfile $::env(CHECK_ODB)]} {
  puts "layout_export.tcl: missing $::env(CHECK_ODB)"
  exit 1
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
read_db $::env(CHECK_ODB)

# NETLIST AND WIRES
write_verilog $::env(CHECK_OUT).v
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement -spef_file $::env(CHECK_OUT).spef
