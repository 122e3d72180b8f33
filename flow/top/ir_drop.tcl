# STATIC DROP AT THE TOP
# The top's grid is solved with the ten taps as its only sources, at the typical corner.
# Each partition draws IR_PART_MW (the virus power of one copy). The top's own cells take
# their power from IR_SAIF when it is given, else from a uniform activity of IR_ACTIVITY.
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "6_final"}]
set part_mw [expr {[info exists ::env(IR_PART_MW)] ? $::env(IR_PART_MW) : 75.0}]
set activity [expr {[info exists ::env(IR_ACTIVITY)] ? $::env(IR_ACTIVITY) : 0.2}]
set supply 1.20
set budget_mv 13.4
set out_dir $::env(REPORTS_DIR)/ir
file mkdir $out_dir

# DESIGN AT THE TYPICAL CORNER
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib $::env(ADDITIONAL_TYP_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(CLU_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file isfile $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

# POWER
if {[info exists ::env(IR_SAIF)] && $::env(IR_SAIF) ne ""} {
  read_saif -scope $::env(IR_SAIF_SCOPE) $::env(IR_SAIF)
} else {
  set_power_activity -global -activity $activity -duty 0.5
}
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "clu_part"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$part_mw / 1000.0}]
    lappend partitions [$inst getName]
  }
}
report_power

# TAPS
# Each tap of a net is a source at the centre of its pin shape.
set dbu [$block getDefUnits]
set die [$block getDieArea]
set taps {}
foreach net_name {VDD VSS} {
  set file [open $out_dir/$net_name.vsrc w]
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set size [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
      puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y $size [expr {$net_name eq "VDD" ? $supply : 0.0}]]
      set edge [expr {2 * $x * $dbu < [$die xMin] + [$die xMax] ? "W" : "E"}]
      lappend taps [list $net_name $x $y $edge]
    }
  }
  close $file
}

# SOLVE
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -vsrc $out_dir/$net_name.vsrc \
    -voltage_file $out_dir/$net_name.voltage.csv -enable_em -em_outfile $out_dir/$net_name.current.csv \
    -error_file $out_dir/$net_name.errors.rpt
}

# FIGURES
# Each tap's figures: the current it supplies, counted over the wires that leave its pin
# shape, and the worst drop among the pins that lie nearer to it than to any other tap.
proc ir_read_csv {path} {
  set file [open $path]
  gets $file
  set rows {}
  while {[gets $file line] >= 0} {
    lappend rows [split $line ,]
  }
  close $file
  return $rows
}

set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set centre_reach 100.0

# Taps are named by edge, W1 to W3 and E1 to E2 from south to north.
set named {}
foreach net_name {VDD VSS} {
  foreach edge {W E} {
    set count 0
    foreach tap [lsort -real -index 2 [lsearch -all -inline -index 3 [lsearch -all -inline -index 0 $taps $net_name] $edge]] {
      lappend named [list {*}[lrange $tap 0 2] $edge[incr count]]
    }
  }
}
set taps $named
set report [open $out_dir/ir_drop.rpt w]
set failed 0
foreach net_name {VDD VSS} {
  set net_taps [lsearch -all -inline -index 0 $taps $net_name]
  set worst [list 0.0 "" 0 0]
  set centre_worst 0.0
  set tap_worst [lrepeat [llength $net_taps] 0.0]
  foreach row [ir_read_csv $out_dir/$net_name.voltage.csv] {
    lassign $row inst terminal layer x y voltage
    set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop $inst $x $y]
    }
    if {abs($x - $centre_x) <= $centre_reach && abs($y - $centre_y) <= $centre_reach} {
      set centre_worst [expr {max($centre_worst, $drop)}]
    }
    set nearest 0
    set nearest_distance ""
    set index 0
    foreach tap $net_taps {
      set distance [expr {abs($x - [lindex $tap 1]) + abs($y - [lindex $tap 2])}]
      if {$nearest_distance eq "" || $distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
      incr index
    }
    lset tap_worst $nearest [expr {max([lindex $tap_worst $nearest], $drop)}]
  }

  # The box round a tap spans the ring from the die edge to the core and 25 um along it.
  set core [$block getCoreArea]
  set tap_current [lrepeat [llength $net_taps] 0.0]
  foreach row [ir_read_csv $out_dir/$net_name.current.csv] {
    lassign $row layer0 x0 y0 layer1 x1 y1 current
    set index 0
    foreach tap $net_taps {
      if {[string match W* [lindex $tap 3]]} {
        set low [expr {[$die xMin] / double($dbu)}]
        set high [expr {[$core xMin] / double($dbu)}]
      } else {
        set low [expr {[$core xMax] / double($dbu)}]
        set high [expr {[$die xMax] / double($dbu)}]
      }
      set y [lindex $tap 2]
      set inside0 [expr {$low <= $x0 && $x0 <= $high && abs($y0 - $y) <= 25.0}]
      set inside1 [expr {$low <= $x1 && $x1 <= $high && abs($y1 - $y) <= 25.0}]
      if {$inside0 != $inside1} {
        lset tap_current $index [expr {[lindex $tap_current $index] + $current}]
      }
      incr index
    }
  }

  puts $report "$net_name"
  puts $report [format "  worst drop %.2f mV at %s (%.1f, %.1f)" [expr {[lindex $worst 0] * 1000}] \
    [lindex $worst 1] [lindex $worst 2] [lindex $worst 3]]
  puts $report [format "  spine centre (within %.0f um of %.1f, %.1f) %.2f mV" $centre_reach $centre_x $centre_y \
    [expr {$centre_worst * 1000}]]
  puts $report [format "  %-5s %9s %9s %10s %12s" tap x y "current mA" "worst drop mV"]
  set index 0
  foreach tap $net_taps {
    puts $report [format "  %-5s %9.1f %9.1f %10.1f %12.2f" [lindex $tap 3] [lindex $tap 1] [lindex $tap 2] \
      [expr {[lindex $tap_current $index] * 1000}] [expr {[lindex $tap_worst $index] * 1000}]]
    incr index
  }
  if {[lindex $worst 0] * 1000 > $budget_mv} {
    set failed 1
  }
}
puts $report [format "budget %.1f mV at %.1f mW a partition" $budget_mv $part_mw]
if {$failed} {
  puts $report "FAIL static drop above $budget_mv mV"
} else {
  puts $report "PASS static drop within $budget_mv mV"
}
close $report
puts [exec cat $out_dir/ir_drop.rpt]
exit $failed
