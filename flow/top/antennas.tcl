# PARTITION ANTENNAS
# The partition's abstract has no antenna values, so the router's check passes nets that
# break the rule in the merged GDS. A diode goes beside each partition input and beside
# each cell input that a partition output drives, before the first global route.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

proc antenna_place {inst iterm} {
  set box [$iterm getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
}

set protected [dict create]
foreach part [$block getInsts] {
  if {![[$part getMaster] isBlock] || [[$part getMaster] getName] ne "clu_part"} {
    continue
  }
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      dict set protected [$part getName]/[[$iterm getMTerm] getName] [list $net $iterm]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && ![[$inst getMaster] isBlock]} {
          dict set protected [$inst getName]/[[$load getMTerm] getName] [list $net $load]
        }
      }
    }
  }
}

set count 0
dict for {pin entry} $protected {
  lassign $entry net iterm
  set diode [odb::dbInst_create $block $diode_master part_antenna_$count]
  [$diode findITerm A] connect $net
  antenna_place $diode $iterm
  incr count
}
puts "Partition antennas: $count diodes"

global_connect
detailed_placement
check_placement
