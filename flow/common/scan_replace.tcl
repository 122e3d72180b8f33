# SCAN FLOPS
# Every plain flop becomes its scan twin before the power grid, because the scan swap
# crashes on this kit once the grid exists. Scan enable and scan data are tied low until
# the chains are stitched after global placement. One tie cell serves four flops (eight
# pins, the kit's fanout limit), taken in name order so that they share a module.
set block [ord::get_db_block]
set db [ord::get_db]
set tie_master [$db findMaster sg13g2_tielo]
set flops_per_tie 4

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_dfrbpq?_\d+$} [[$inst getMaster] getName]]} {
    lappend flops [list [$inst getName] $inst]
  }
}

set count 0
foreach entry [lsort -index 0 $flops] {
  lassign $entry name inst
  if {$count % $flops_per_tie == 0} {
    set tie [odb::dbInst_create $block $tie_master scan_tie_[expr {$count / $flops_per_tie}]]
    set tie_net [odb::dbNet_create $block scan_tie_net_[expr {$count / $flops_per_tie}]]
    [$tie findITerm L_LO] connect $tie_net
  }

  set twin [$db findMaster sg13g2_s[string range [[$inst getMaster] getName] 7 end]]
  set scan_inst [odb::dbInst_create $block $twin ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $tie_net
  [$scan_inst findITerm SCD] connect $tie_net

  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr count
}

puts "Scan swap: $count flops replaced by their scan twins, [expr {($count + $flops_per_tie - 1) / $flops_per_tie}] tie cells"
