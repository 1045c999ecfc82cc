# Supply via lookup on a placed database (odb)

# Via boxes of a supply net's special wiring whose lower layer is the one
# named, as dbSBox objects in the order the database holds them
proc supply_vias {block net bottom_layer} {
  set vias {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq $bottom_layer} {
        lappend vias $box
      }
    }
  }
  return $vias
}
