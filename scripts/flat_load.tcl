# INPUTS
set script_name [file tail [info script]]
set repo [file dirname [file dirname [file normalize [info script]]]]

proc stop {message} {
  puts "$::script_name: $message"
  exit 1
}

set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $cell_corners $corner]} {
  stop "unknown corner $corner"
}

# A SPEF path may name the corner as {corner}, for extractions that are written one file a corner.
proc input_file {name {optional 0}} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    if {$optional} {
      return ""
    }
    stop "$name is not set"
  }
  set path [string map [list "{corner}" [dict get $::cell_corners $::corner]] $::env($name)]
  if {![file isfile $path]} {
    stop "missing $path ($name)"
  }
  return $path
}

set top_netlist [input_file CHECK_TOP_NETLIST]
set part_netlist [input_file CHECK_PART_NETLIST]
set top_spef [input_file CHECK_TOP_SPEF 1]
set part_spef [input_file CHECK_PART_SPEF 1]
set parasitics [expr {[info exists ::env(CHECK_PARASITICS)] ? $::env(CHECK_PARASITICS) : "given"}]

# Sign-off extracts after the layout is written, so an older extraction belongs to an earlier layout.
if {$parasitics eq "signoff"} {
  foreach {netlist spef} [list $top_netlist $top_spef $part_netlist $part_spef] {
    if {$spef eq ""} {
      stop "no sign-off parasitics are given for $netlist"
    }
    if {[file mtime $spef] < [file mtime $netlist]} {
      stop "$spef is older than $netlist, so it was extracted from an earlier layout"
    }
  }
}

# LIBRARIES
# The cells are timed with the flow platform's copy of their Liberty, as the flow and sign-off
# time them. The kit's own copy differs from it, and read a buffer chain 10% slower.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib]
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  lappend libraries $kit/sg13g2_sram/lib/${sram}_[dict get $sram_corners $corner].lib
}
foreach library $libraries {
  if {![file isfile $library]} {
    stop "missing $library"
  }
  read_liberty $library
}

# NETLISTS
# The top's netlist is linked with the partition's, so that every partition instance is timed flat.
read_verilog $part_netlist
read_verilog $top_netlist
link_design clu_top

set partitions [lsort [lmap cell [get_cells -filter "ref_name == clu_part" *] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  stop "expected four clu_part instances in $top_netlist, found [llength $partitions]"
}

# PARASITICS
# Sign-off's extraction scales its capacitance per corner in the C_UNIT line, which read_spef applies.
if {$top_spef ne ""} {
  read_spef $top_spef
}
if {$part_spef ne ""} {
  foreach partition $partitions {
    read_spef -path $partition $part_spef
  }
}
foreach {level spef} [list clu_top $top_spef clu_part $part_spef] {
  if {$spef eq ""} {
    puts "$script_name: no parasitics for $level, so its wires are not counted"
  }
}

# CONSTRAINTS
# The SDC counts port budgets from the mean clock arrival once it is told that the tree exists.
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set propagated [expr {[info exists ::env(CHECK_PROPAGATED)] ? $::env(CHECK_PROPAGATED) : 1}]
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built $propagated
if {[catch {read_sdc $repo/flow/constraints/clu_top.sdc} message]} {
  stop "FAIL the SDC cannot be read in $mode mode: $message"
}
if {![llength [all_clocks]]} {
  stop "FAIL the SDC defines no clock in $mode mode"
}
if {$propagated} {
  set_propagated_clock [all_clocks]
}
set sources {signoff "sign-off's parasitics" flow "the flow's parasitics" none "no parasitics"}
puts "$script_name: clu_top with [llength $partitions] partitions, $corner corner, $mode mode,\
  [expr {$propagated ? "propagated" : "ideal"}] clocks,\
  [expr {[dict exists $sources $parasitics] ? [dict get $sources $parasitics] : "parasitics as given"}]"
