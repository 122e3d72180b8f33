set out_dir $::env(IR_OUT)
set level $::env(IR_LEVEL)
set supply 1.20

if {[catch {

# LIBRARIES AT THE TYPICAL CORNER
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/${sram}_typ_1p20V_25C.lib
}
if {$level eq "clu_top"} {
  read_liberty $::env(IR_PART_LIB)
}

# LAYOUT, WIRES AND CONSTRAINTS
read_db $::env(IR_ODB)
read_spef $::env(IR_SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [file dirname [file dirname [file normalize [info script]]]]/flow/constraints/$level.sdc
set_propagated_clock [all_clocks]

# LAYER RESISTANCES
# The flow's set_layer_rc leaves its own values in the database. The solver takes the technology
# LEF's instead, as sign-off does, and both are logged.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tech [ord::get_db_tech]
foreach {name ohms} $::env(IR_LAYER_OHMS) {
  set layer [$tech findLayer $name]
  puts "IR_LAYER $name [$layer getResistance] $ohms"
  $layer setResistance $ohms
}

# OUTLINE FOR THE PICTURES
proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($::dbu)}}
}

set outline [open $out_dir/layout.txt w]
puts $outline "die [microns [$block getDieArea]]"
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $outline "macro [$inst getName] [$master getName] [$inst getOrient] [microns [$inst getBBox]]"
  }
  if {[$master getName] eq "clu_part"} {
    lappend partitions [$inst getName]
  }
}
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $outline "pin $net_name [[$box getTechLayer] getName] [microns $box]"
      }
    }
  }
}
close $outline

# ACTIVITY, POWER AND DROP
# The copies are read one after the other into one session. Each read must annotate every pin
# that has activity, or the previous copy's would be left on the rest, so the count that the
# read prints is checked against the annotation.
foreach net_name {VDD VSS} {
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
}
foreach {run scope} $::env(IR_RUNS) {
  puts "IR_RUN $run"
  read_saif -scope $scope $::env(IR_SAIF)
  with_output_to_variable annotation {report_activity_annotation}
  with_output_to_variable power {report_power -format json -digits 6}
  puts $annotation
  puts "IR_POWER [string map {"\n" " "} $power]"
  if {[llength $partitions] > 0} {
    with_output_to_variable power {report_power -instances [get_cells $partitions] -format json -digits 6}
    puts "IR_PARTITIONS [string map {"\n" " "} $power]"
  }
  foreach {inst watts} $::env(IR_PART_WATTS) {
    set_pdnsim_inst_power -inst $inst -power $watts
  }
  foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -voltage_file $out_dir/$run.$net_name.voltage.csv \
      -error_file $out_dir/$run.$net_name.errors.rpt
  }
  puts "IR_END $run"
}

} error]} {
  puts "IR_ERROR $error"
  exit 1
}
