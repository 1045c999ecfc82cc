# cpe_chain last ECO step: threshold-voltage swaps on the routed database
#
# The ECO's reroute can take a few picoseconds from a path that its repair
# had closed (u_covariance's multiplier lost 10.5 ps in clean_build_8 and
# ended 0.85 ps short at SS). ASAP7's L, R and SL flavours of a cell share
# footprint and pins, so a swap moves no cell and no wire and leaves the
# extraction valid. We time each swap on the extraction of 6_1_fill.odb
# (SPEF_FILE) with the ECO's SDC, keep it only if it raises the setup WNS at
# SS and keeps hold at every corner at or above the lower of its old value
# and CHAIN_VT_HOLD_FLOOR, and write 6_1_fill.odb again.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
set block [ord::get_db_block]

proc chain_vt_extraction {} {
  foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(SPEF_FILE)
  }
}

proc chain_vt_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [lindex [sta::scenes] 0] max]]
}

proc chain_vt_hold {} {
  set worst 1e9
  foreach corner [sta::scenes] {
    set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $corner min]])}]
  }
  return $worst
}

proc chain_vt_master {inst flavour} {
  set name [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] "_ASAP7_75t_$flavour"]
  return [[ord::get_db] findMaster $name]
}

# Clock pads that feed only the leaf buffer of a flop, nearest first
proc chain_vt_leaf_pads {flop} {
  set pads {}
  set iterm [$flop findITerm CLK]
  while {1} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set name [$driver getName]
    if {[string match chain_*clock_pad_* $name]} {
      lappend pads $driver
    } elseif {![string match clkbuf_leaf_* $name]} {
      break
    }
    set iterm [$driver findITerm A]
  }
  return $pads
}

chain_vt_extraction
set goal $::env(CHAIN_VT_SETUP_GOAL)
set floor $::env(CHAIN_VT_HOLD_FLOOR)
set setup [chain_vt_setup]
set hold [chain_vt_hold]
puts [format "chain_eco_vt: setup WNS %.1f ps at SS, hold WNS %.1f ps" $setup $hold]

# Candidates on the worst path at SS: the capturing flop and the data cells
# in SL (faster, smaller setup time), the launching flop and its leaf pads
# in SL (launched earlier), the capturing flop's leaf pads in R (captured
# later).
set kept 0
set tried {}
while {$setup < $goal} {
  set path [lindex [find_timing_paths -path_delay max -scene [lindex [sta::scenes] 0] -sort_by_slack] 0]
  set start [sta::sta_to_db_inst [get_cells -of_objects [get_property $path startpoint]]]
  set end [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
  set candidates [list [list $end SL]]
  foreach point [get_property $path points] {
    set cell [get_cells -of_objects [get_property $point pin]]
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne $start && $inst ne $end} {
      lappend candidates [list $inst SL]
    }
  }
  lappend candidates [list $start SL]
  foreach pad [chain_vt_leaf_pads $start] {
    lappend candidates [list $pad SL]
  }
  foreach pad [chain_vt_leaf_pads $end] {
    lappend candidates [list $pad R]
  }
  set improved 0
  foreach candidate $candidates {
    lassign $candidate inst flavour
    set master [chain_vt_master $inst $flavour]
    set key "[$inst getName] $flavour"
    if {$key in $tried || $master eq "NULL" || $master eq [$inst getMaster]} {
      continue
    }
    lappend tried $key
    set old [$inst getMaster]
    if {[$master getWidth] != [$old getWidth] || [$master getHeight] != [$old getHeight]} {
      continue
    }
    $inst swapMaster $master
    chain_vt_extraction
    set new_setup [chain_vt_setup]
    set new_hold [chain_vt_hold]
    if {$new_setup > $setup + 0.05 && $new_hold >= min($hold, $floor)} {
      puts [format "chain_eco_vt: %s takes %s, setup WNS %.1f -> %.1f ps, hold WNS %.1f -> %.1f ps" \
        [$inst getName] [$master getName] $setup $new_setup $hold $new_hold]
      set setup $new_setup
      set hold $new_hold
      incr kept
      set improved 1
      break
    }
    $inst swapMaster $old
    chain_vt_extraction
    puts [format "chain_eco_vt: %s left %s, setup WNS %.1f ps and hold WNS %.1f ps as %s" \
      [$inst getName] [$old getName] $new_setup $new_hold [$master getName]]
  }
  if {!$improved} {
    break
  }
}
puts [format "chain_eco_vt: %d cells swapped, setup WNS %.1f ps at SS, hold WNS %.1f ps" $kept $setup $hold]

# Every net keeps its wires
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {$unrouted} {
  error "chain_eco_vt: $unrouted nets have no wires"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
