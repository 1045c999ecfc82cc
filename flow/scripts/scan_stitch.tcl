# Scan chain stitching by placement (POST_GLOBAL_PLACE_TCL)
#
# In cpe_chain the scan flops are cut into SCAN_CHAINS bands by height, one
# chain each. A chain leaves its scan_in pin on the inner edge, runs west
# through the lower half of its band, comes back east through the upper
# half, and ends on the scan flop nearest its scan_out pin, which is set
# aside before the bands are cut. The scan pins sit at the south end of the
# inner edge: ended at its band's east end instead, chain 1 had its last
# flop 100 um from its pin, and 605 ps from the clock pin to scan_out[1] at
# SS (cpe_chain_final_5), which held the top's spine clock 55 ps after the
# partitions' flops for that output's budget.
#
# In cpe_top, chain 8 holds the hclk flops. Chains 0 to 7 each run through a
# band of the spine's clk flops and then through chain i of u_chain0 to
# u_chain3, with a lockup latch (DLLx1, open while clk is low) at every hop
# into a partition.
#
# SDFH has only QN, so every scan flop inverts its bit. The order, with the
# inversion of each element, goes to scan_chains.tsv beside the database
# for the shift simulation.

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set ::lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set ::new_nets 0

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Net driven by an output pin, created when the pin drives nothing yet
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_net_[incr ::new_nets]]
    $iterm connect $net
  }
  return $net
}

# Moves an input pin onto net. A tie cell or net left without loads goes.
proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    drop_if_unloaded $old
  }
  $iterm connect $net
}

proc drop_if_unloaded {net} {
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      set driver $iterm
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
  }
  odb::dbNet_destroy $net
}

# Net that carries a scan_in port into the core, through its port buffer
proc scan_in_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [output_net [[[lindex $loads 0] getInst] findITerm Y]]
  }
  return $net
}

# Connects net to a scan_out port, through its port buffer when it has one.
proc drive_scan_out {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      reconnect [[$iterm getInst] findITerm A] $net
      return
    }
  }
  $bterm disconnect
  drop_if_unloaded $port_net
  $bterm connect $net
}

proc lockup {chain hop source sink_location} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block $::lockup_master scan_lockup_${chain}_$hop]
  [$latch findITerm D] connect $source
  [$latch findITerm CLK] connect [[$block findBTerm clk] getNet]
  $latch setLocation {*}$sink_location
  $latch setPlacementStatus PLACED
  return $latch
}

# Orders flops into bands: lower half of each band west-bound, upper half
# east-bound. The bands are matched to the chains by the height of their
# scan_in pins.
proc banded_order {flops pins} {
  set located [lmap flop $flops {list $flop {*}[center $flop]}]
  set located [lsort -integer -index 2 $located]
  set total [llength $located]
  set count [llength $pins]
  set pin_rank [lsort -integer -index 1 [lmap pin $pins {list $pin [lindex [port_location $pin] 1]}]]
  set result {}
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set members [lrange $located $first $last]
    set half [expr {[llength $members] / 2}]
    set outward [lsort -integer -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set inward [lsort -integer -index 1 [lrange $members $half end]]
    dict set result [lindex $pin_rank $band 0] [lmap item [concat $outward $inward] {lindex $item 0}]
  }
  return $result
}

# Takes out of flops, for each pin in turn, the flop nearest to it.
# Returns {pin flop ...} and the flops left.
proc nearest_flops {flops pins} {
  set located [lmap flop $flops {list $flop {*}[center $flop]}]
  set chosen {}
  foreach pin $pins {
    lassign [port_location $pin] px py
    set best -1
    set best_distance 0
    set index 0
    foreach item $located {
      set distance [expr {abs([lindex $item 1] - $px) + abs([lindex $item 2] - $py)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    dict set chosen $pin [lindex $located $best 0]
    set located [lreplace $located $best $best]
    puts [format "scan_stitch: %s ends on %s, %.1f um from its pin" $pin [[dict get $chosen $pin] getName] \
      [ord::dbu_to_microns $best_distance]]
  }
  return [list $chosen [lmap item $located {lindex $item 0}]]
}

# Stitches flops from source net, returns the net of the last QN.
proc stitch {flops source} {
  set net $source
  foreach flop $flops {
    reconnect [$flop findITerm SI] $net
    set net [output_net [$flop findITerm QN]]
  }
  return $net
}

set scan_flops {}
set partitions {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match SDF* $cell]} {
    lappend scan_flops $inst
  } elseif {$cell eq "cpe_chain"} {
    lappend partitions $inst
  }
}

set ::order_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $::order_file "chain\tposition\telement\tcell\tinverts"
proc record {chain elements} {
  set position 0
  foreach element $elements {
    if {[string match scan_* $element] && [[ord::get_db_block] findBTerm $element] ne "NULL"} {
      puts $::order_file "$chain\t$position\t$element\tport\t0"
    } elseif {[string match */scan_* $element]} {
      puts $::order_file "$chain\t$position\t$element\tpartition pin\t0"
    } else {
      set inst [[ord::get_db_block] findInst $element]
      set cell [[$inst getMaster] getName]
      puts $::order_file "$chain\t$position\t$element\t$cell\t[string match SDF* $cell]"
    }
    incr position
  }
}

if {[llength $partitions] == 0} {
  # cpe_chain
  set pins {}
  set out_pins {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend pins scan_in\[$chain\]
    lappend out_pins scan_out\[$chain\]
  }
  lassign [nearest_flops $scan_flops $out_pins] tails banded
  set order [banded_order $banded $pins]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [concat [dict get $order scan_in\[$chain\]] [list [dict get $tails scan_out\[$chain\]]]]
    set last [stitch $flops [scan_in_net scan_in\[$chain\]]]
    drive_scan_out scan_out\[$chain\] $last
    record $chain [concat scan_in\[$chain\] [lmap flop $flops {$flop getName}] scan_out\[$chain\]]
  }
} else {
  # cpe_top
  set hclk_flops {}
  foreach register [all_registers -clock [get_clocks hclk] -edge_triggered] {
    lappend hclk_flops [sta::sta_to_db_inst $register]
  }
  set clk_flops {}
  foreach flop $scan_flops {
    if {[lsearch -exact $hclk_flops $flop] < 0} {
      lappend clk_flops $flop
    }
  }
  set hclk_flops [lmap flop $hclk_flops {expr {[string match SDF* [[$flop getMaster] getName]] ? $flop : [continue]}}]

  set partition_order {}
  foreach index {0 1 2 3} {
    set inst [$block findInst u_chain$index]
    if {$inst eq "NULL"} {
      error "scan_stitch: no partition u_chain$index"
    }
    lappend partition_order $inst
  }

  set spine_chains [expr {$chains - 1}]
  set pins {}
  for {set chain 0} {$chain < $spine_chains} {incr chain} {
    lappend pins scan_in\[$chain\]
  }
  set order [banded_order $clk_flops $pins]
  for {set chain 0} {$chain < $spine_chains} {incr chain} {
    set flops [dict get $order scan_in\[$chain\]]
    set net [stitch $flops [scan_in_net scan_in\[$chain\]]]
    set elements [concat scan_in\[$chain\] [lmap flop $flops {$flop getName}]]
    set hop 0
    foreach partition $partition_order {
      set sink [$partition findITerm scan_in\[$chain\]]
      set location [list [expr {[lindex [$sink getAvgXY] 1]}] [expr {[lindex [$sink getAvgXY] 2]}]]
      set latch [lockup $chain $hop $net $location]
      reconnect $sink [output_net [$latch findITerm Q]]
      set net [output_net [$partition findITerm scan_out\[$chain\]]]
      lappend elements [$latch getName] [$partition getName]/scan_in\[$chain\] [$partition getName]/scan_out\[$chain\]
      incr hop
    }
    drive_scan_out scan_out\[$chain\] $net
    lappend elements scan_out\[$chain\]
    record $chain $elements
  }

  set hclk_chain $spine_chains
  set flops [dict get [banded_order $hclk_flops [list scan_in\[$hclk_chain\]]] scan_in\[$hclk_chain\]]
  drive_scan_out scan_out\[$hclk_chain\] [stitch $flops [scan_in_net scan_in\[$hclk_chain\]]]
  record $hclk_chain [concat scan_in\[$hclk_chain\] [lmap flop $flops {$flop getName}] scan_out\[$hclk_chain\]]
}
close $::order_file

puts "scan_stitch: [llength $scan_flops] scan flops in $chains chains, order in $::env(RESULTS_DIR)/scan_chains.tsv"
