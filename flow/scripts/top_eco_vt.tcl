# cpe_top last ECO step: threshold-voltage swaps only, on the routed database
#
# ASAP7's L, R and SL flavours of a cell share their footprint and pins, so a
# swap moves no cell, reroutes no wire, and leaves the extracted parasitics
# valid. Every rerouted ECO round lost about 20 ps on the paths that its
# repair had just closed (cpe_top final 5 and 6); this step closes what is
# left without a reroute. It runs in three sessions:
#
#   VT_PHASE=choose  reads VT_INPUT with the parasitics that top_extract.tcl
#                    wrote from it (SPEF_FILE) and the SDC afresh, repairs
#                    setup with VT swaps alone and writes the swaps to
#                    VT_SWAPS. The database of this session is not kept: the
#                    resizer's swaps mark the cells' nets for the global
#                    router, which took the detailed wires of 287 nets away.
#   VT_PHASE=trim    reads VT_INPUT and the extraction again with the swaps
#                    made in the database alone, where no resizer reads any
#                    net from the global route, and swaps launching flops and
#                    the useful-skew pads of the worst paths while that
#                    helps. Writes every swap to VT_TRIMMED.
#   VT_PHASE=apply   reads VT_INPUT again, makes the listed swaps (VT_SWAPS)
#                    in the database alone, checks that no cell moved or
#                    changed its footprint, checks that every net keeps its
#                    wires, and writes VT_OUTPUT.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(VT_INPUT)
set block [ord::get_db_block]

proc top_vt_timing {} {
  uplevel #0 {
    source_env_var_if_exists PLATFORM_TCL
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    source $::env(PLATFORM_DIR)/setRC.tcl
    set ::clock_tree_built 1
    read_sdc $::env(TOP_SDC_FILE)
  }
  top_vt_extraction
}

proc top_vt_extraction {} {
  foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(SPEF_FILE)
  }
}

proc top_vt_slack {when} {
  foreach corner [sta::scenes] {
    puts [format "top_eco_vt: %s %s, setup WNS %.1f ps, hold WNS %.1f ps" $corner $when \
      [sta::time_sta_ui [sta::worst_slack_scene $corner max]] [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
  }
}

proc top_vt_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Makes the swaps listed in a file in the database alone
proc top_vt_make_swaps {file} {
  set block [ord::get_db_block]
  set stream [open $file]
  set swaps 0
  while {[gets $stream line] >= 0} {
    lassign [split $line "\t"] name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
      error "top_eco_vt: $name is not a $old"
    }
    set master [[ord::get_db] findMaster $new]
    set location [$inst getLocation]
    if {[$master getWidth] != [[$inst getMaster] getWidth] || [$master getHeight] != [[$inst getMaster] getHeight]} {
      error "top_eco_vt: $new does not have the footprint of $old"
    }
    $inst swapMaster $master
    if {[$inst getLocation] ne $location} {
      error "top_eco_vt: $name moved"
    }
    incr swaps
  }
  close $stream
  return $swaps
}

proc top_vt_write_swaps {file masters} {
  set stream [open $file w]
  set swaps 0
  foreach inst [[ord::get_db_block] getInsts] {
    set old [dict get $masters [$inst getName]]
    set new [[$inst getMaster] getName]
    if {$new ne $old} {
      puts $stream "[$inst getName]\t$old\t$new"
      incr swaps
    }
  }
  close $stream
  return $swaps
}

if {$::env(VT_PHASE) eq "choose"} {
  top_vt_timing
  top_vt_slack before
  set masters [top_vt_masters]
  # Without the global router in incremental mode the first swap crashes
  # in GlobalRouter::addDirtyNet.
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  set_dont_use $::env(DONT_USE_CELLS)
  # Spine trim
  # The rounds set the spine flops' mean arrival after the partition pins in
  # steps of one root pad, about 21 ps at SS. Here the root pads, from the
  # spine root back towards the centre, take the slower R flavour one at a
  # time while the spine stands more than a picosecond short of
  # spine_offset, the rounds' TOP_ECO_SPINE_OFFSET (eco.mk), where the
  # spine's flops land with the partitions' in flat timing. (A setting here
  # rather than in eco.mk, so that a change to it reruns this step alone.)
  set spine_offset 306
  source $::env(FLOW_SCRIPTS)/top_clock_report.tcl
  source $::env(FLOW_SCRIPTS)/top_clock_pads.tcl
  set partition_pins [get_pins {u_chain0/clk u_chain1/clk u_chain2/clk u_chain3/clk}]
  set spine_flops [top_clock_flops clk]
  set offset [expr {[top_group_mean $spine_flops] - [top_group_mean $partition_pins]}]
  set start $offset
  set tap [[$block findInst top_clk_spine] findITerm A]
  set trimmed 0
  while {$offset < $spine_offset - 1 && [set pad [top_pad_of $tap]] ne ""} {
    set master [[$pad getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} {
      $pad swapMaster [[ord::get_db] findMaster ${stem}R]
      incr trimmed
      set offset [expr {[top_group_mean $spine_flops] - [top_group_mean $partition_pins]}]
    }
    set tap [$pad findITerm A]
  }
  puts [format "top_eco_vt: spine flops %.1f ps after the partition pins, %d root pads to R, now %.1f ps" $start $trimmed $offset]
  # Slew
  # The last round's reroute can leave a net slower than the round's repair
  # did: two spine outputs into partition pins 128 um away came out at 329
  # and 328 ps against the slow Liberty's 320 (cpe_top final 9). A driver
  # whose slew comes within TOP_ECO_VT_SLEW_MARGIN percent of
  # TOP_ECO_VT_SLEW_LIMIT takes the SL flavour of its cell, which drives
  # harder on the same footprint.
  set slew_bar [expr {$::env(TOP_ECO_VT_SLEW_LIMIT) * (1 - $::env(TOP_ECO_VT_SLEW_MARGIN) / 100.0)}]
  set faster 0
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    set cell [get_cells -of_objects $pin]
    if {![string is double -strict $slew] || $slew <= $slew_bar
        || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [get_property $cell ref_name] -> stem]} {
      continue
    }
    replace_cell $cell ${stem}SL
    puts [format "top_eco_vt: %s takes %sSL, slew %.1f ps, now %.1f ps" [get_full_name $pin] $stem $slew [get_property $pin slew_max]]
    incr faster
  }
  puts "top_eco_vt: $faster drivers over [format %.0f $slew_bar] ps of slew take the SL flavour"
  # Passes of VT swaps
  # At most vt_passes passes (the first always) while the setup WNS at SS
  # that this session reads is under vt_goal ps. Once the resizer has
  # swapped a cell it reads the nets around it from the global route, and
  # reading the extraction again does not bring every net back: this
  # session read +6.2 ps where sign-off read -0.6 ps in clean_build_4, and
  # +7.3 ps against -2.8 ps in clean_build_5, on paths none of whose cells
  # it had swapped. Its figures only steer the passes; the trim session
  # judges the swaps.
  set vt_passes 3
  set vt_goal 3
  proc top_vt_setup_wns {} {
    return [sta::time_sta_ui [sta::worst_slack_scene [lindex [sta::scenes] 0] max]]
  }
  # Only a change of flavour (the suffix L, R or SL) is a swap. The
  # resizer's vt_swap also changes sizes (an INVx4 to an INVx5 in a clean
  # rebuild, a BUFx2 hold buffer to a BUFx12f in cpe_top final 10), which
  # would need a reroute: such a cell takes the SL flavour of its own size
  # instead, and the slack is timed again as the database will have it.
  proc top_vt_flavours_only {} {
    global block masters
    set resized 0
    foreach inst [$block getInsts] {
      if {![dict exists $masters [$inst getName]]} {
        error "top_eco_vt: [$inst getName] is new"
      }
      set old [dict get $masters [$inst getName]]
      set new [[$inst getMaster] getName]
      if {$new ne $old && [regsub {_ASAP7_75t_(L|R|SL)$} $new ""] ne [regsub {_ASAP7_75t_(L|R|SL)$} $old ""]} {
        set own [regsub {_ASAP7_75t_(L|R|SL)$} $old "_ASAP7_75t_SL"]
        $inst swapMaster [[ord::get_db] findMaster $own]
        if {$own eq $old} {
          puts "top_eco_vt: $old to $new on [$inst getName] is not a change of flavour, left as it was"
        } else {
          puts "top_eco_vt: $old to $new on [$inst getName] is not a change of flavour, $own instead"
          incr resized
        }
      }
    }
    return $resized
  }
  set resized 0
  top_vt_extraction
  set wns [top_vt_setup_wns]
  puts [format "top_eco_vt: setup WNS %.1f ps before the passes" $wns]
  for {set pass 1} {$pass <= $vt_passes && ($pass == 1 || $wns < $vt_goal)} {incr pass} {
    repair_timing -setup -sequence vt_swap -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
    incr resized [top_vt_flavours_only]
    top_vt_extraction
    set previous $wns
    set wns [top_vt_setup_wns]
    puts [format "top_eco_vt: pass %d, setup WNS %.1f ps as this session reads it" $pass $wns]
    if {$wns <= $previous + 0.1} {
      break
    }
  }
  set swaps [top_vt_write_swaps $::env(VT_SWAPS) $masters]
  puts "top_eco_vt: $swaps swaps written to $::env(VT_SWAPS), $resized of them in place of a change of size"
} elseif {$::env(VT_PHASE) eq "trim"} {
  set masters [top_vt_masters]
  puts "top_eco_vt: [top_vt_make_swaps $::env(VT_SWAPS)] swaps of the choosing session made"
  top_vt_timing
  top_vt_slack "with the chosen swaps"

  # Flops and clock cells at both ends of the worst path
  # The choosing session's figures are not those of the database: in
  # clean_build_5 it read +7.3 ps where sign-off read -2.8 ps on
  # u_vector x[119] -> x[99], none of whose cells it had swapped. This
  # session times the swaps without the resizer. A path still under
  # vt_goal ps may have no data cell left to swap (every cell of that path
  # was SL). Its ends then take, in this order: the clock cells in front of
  # the capturing flop R, so that it is clocked later (its pads, its
  # useful-skew pads from the ECO rounds, then its leaf buffer); the
  # launching flop SL; the clock cells in front of the launching flop SL,
  # so that it is clocked earlier; and the capturing flop SL, for its
  # shorter setup time. In clean_build_8 the pads alone ran out at
  # -12.8 ps: the ECO rounds' useful-skew pads (top_skew_clock_pad_) and
  # the leaf buffers were not candidates. A leaf buffer clocks its whole
  # cluster, so every path of those flops is timed with it. Each swap is
  # timed on the extraction and kept only if it raises the setup WNS at SS
  # and leaves the hold WNS at every corner at vt_hold_floor ps or where it
  # was. The floor stands above the 14 ps by which the views' hold across
  # the boundary read optimistic (the ECO's TOP_ECO_HOLD_MARGIN, eco.mk).
  set vt_goal 3
  set vt_hold_floor 15
  # Setup is judged on the paths that start at a register or at a data
  # input. The flow's SDC leaves scan_en free under a 2 ns bound, which
  # sign-off's modes hold constant, and its path reads -41.8 ps here.
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk hclk scan_en test_mode}} {
      lappend data_inputs $port
    }
  }
  # Slack, startpoint and endpoint of the worst such path. A path found
  # is freed by the next search, so only these are kept.
  proc top_vt_worst_path {} {
    global data_inputs
    set worst {1e9 NULL NULL}
    foreach from [list [all_registers -clock_pins] $data_inputs] {
      foreach path [find_timing_paths -path_delay max -scene [lindex [sta::scenes] 0] -from $from \
                      -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$slack < [lindex $worst 0]} {
          set worst [list $slack [sta::sta_to_db_pin [get_property $path startpoint]] \
                       [sta::sta_to_db_pin [get_property $path endpoint]]]
        }
      }
    }
    return $worst
  }
  proc top_vt_wns {side} {
    if {$side eq "max"} {
      return [lindex [top_vt_worst_path] 0]
    }
    set worst 1e9
    foreach corner [sta::scenes] {
      set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $corner min]])}]
    }
    return $worst
  }
  proc top_vt_flavour {inst flavour} {
    set name [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] "_ASAP7_75t_$flavour"]
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      return ""
    }
    return $master
  }
  # Clock cells that time a flop alone or with its leaf cluster, nearest
  # first: the pads in front of it (top_clock_pad_ from the tree's balance,
  # top_skew_clock_pad_ from the ECO rounds), its leaf buffer and the pads
  # in front of that.
  proc top_vt_clock_cells {flop} {
    set cells {}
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
      if {![string match top_*clock_pad_* $name] && ![string match clkbuf_leaf_* $name]} {
        break
      }
      lappend cells $driver
      set iterm [$driver findITerm A]
    }
    return $cells
  }
  set kept 0
  set tried {}
  set setup [top_vt_wns max]
  set hold [top_vt_wns min]
  puts [format "top_eco_vt: setup WNS %.1f ps at SS from registers and data inputs, hold WNS %.1f ps" $setup $hold]
  while {$setup < $vt_goal} {
    lassign [top_vt_worst_path] slack start end
    set candidates {}
    set launch ""
    set capture ""
    if {$start ne "NULL" && [string match {*DF*} [[[$start getInst] getMaster] getName]]} {
      set launch [$start getInst]
    }
    if {$end ne "NULL" && [string match {*DF*} [[[$end getInst] getMaster] getName]]} {
      set capture [$end getInst]
      foreach cell [top_vt_clock_cells $capture] {
        lappend candidates [list $cell R]
      }
    }
    if {$launch ne ""} {
      lappend candidates [list $launch SL]
      foreach cell [top_vt_clock_cells $launch] {
        lappend candidates [list $cell SL]
      }
    }
    if {$capture ne ""} {
      lappend candidates [list $capture SL]
    }
    set improved 0
    foreach candidate $candidates {
      lassign $candidate inst flavour
      set master [top_vt_flavour $inst $flavour]
      if {[lsearch $tried "[$inst getName] $flavour"] >= 0 || $master eq "" || $master eq [$inst getMaster]} {
        continue
      }
      lappend tried "[$inst getName] $flavour"
      set old [$inst getMaster]
      $inst swapMaster $master
      top_vt_extraction
      set new_setup [top_vt_wns max]
      set new_hold [top_vt_wns min]
      if {$new_setup > $setup + 0.05 && $new_hold >= min($hold, $vt_hold_floor)} {
        puts [format "top_eco_vt: %s takes %s, setup WNS %.1f -> %.1f ps, hold WNS %.1f -> %.1f ps" \
          [$inst getName] [$master getName] $setup $new_setup $hold $new_hold]
        set setup $new_setup
        set hold $new_hold
        incr kept
        set improved 1
        break
      }
      $inst swapMaster $old
      top_vt_extraction
      puts [format "top_eco_vt: %s left %s, setup WNS %.1f ps and hold WNS %.1f ps as %s" \
        [$inst getName] [$old getName] $new_setup $new_hold [$master getName]]
    }
    if {!$improved} {
      break
    }
  }
  puts [format "top_eco_vt: %d flops and clock cells swapped, setup WNS %.1f ps at SS from registers and data inputs" $kept $setup]
  top_vt_slack "as written"
  puts "top_eco_vt: [top_vt_write_swaps $::env(VT_TRIMMED) $masters] swaps written to $::env(VT_TRIMMED)"
} elseif {$::env(VT_PHASE) eq "apply"} {
  set swaps [top_vt_make_swaps $::env(VT_SWAPS)]
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  if {$unrouted} {
    error "top_eco_vt: $unrouted nets have no wires"
  }
  puts "top_eco_vt: $swaps cells swapped to another threshold voltage, every net keeps its wires"
  write_db $::env(VT_OUTPUT)
} else {
  error "top_eco_vt: VT_PHASE is choose, trim or apply"
}
