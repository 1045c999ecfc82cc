# Broken variants of a placed database for check-bad (ODB_FILE, BAD_DIR)
#
#   rotated_ram.odb  weight bank 0 turned on its side (R90)
#   cut_supply.odb   the M4 to M5 vias over the covariance RAM removed

source [file join [file dirname [info script]] supply_vias.tcl]
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set bank ""
set covariance ""
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {$cell eq "fakeram_256x64" && [regexp {bank\D*0} [$inst getName]]} {
    set bank $inst
  } elseif {$cell eq "fakeram_256x128"} {
    set covariance $inst
  }
}

set outline [$covariance getBBox]
set removed 0
foreach net {VDD VSS} {
  foreach box [supply_vias $block $net M4] {
    if {[$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax]
        && [$box yMin] >= [$outline yMin] && [$box yMax] <= [$outline yMax]} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "removed $removed supply vias over [$covariance getName]"
write_db $::env(BAD_DIR)/cut_supply.odb

$bank setPlacementStatus PLACED
$bank setOrient R90
$bank setPlacementStatus FIRM
puts "rotated [$bank getName] to R90"
write_db $::env(BAD_DIR)/rotated_ram.odb
