# cpe_top last ECO step: threshold-voltage swaps only, on the routed database
#
# ASAP7's L, R and SL flavours of a cell share their footprint and pins, so a
# swap moves no cell, reroutes no wire, and leaves the extracted parasitics
# valid. Every rerouted ECO round lost about 20 ps on the paths that its
# repair had just closed (cpe_top final 5 and 6); this step closes what is
# left without a reroute. It runs in two sessions:
#
#   VT_PHASE=choose  reads VT_INPUT with the parasitics that top_extract.tcl
#                    wrote from it (SPEF_FILE) and the SDC afresh, repairs
#                    setup with VT swaps alone and writes the swaps to
#                    VT_SWAPS. The database of this session is not kept: the
#                    resizer's swaps mark the cells' nets for the global
#                    router, which took the detailed wires of 287 nets away.
#   VT_PHASE=apply   reads VT_INPUT again, makes the listed swaps in the
#                    database alone, checks that no cell moved or changed
#                    its footprint, checks that every net keeps its wires,
#                    and writes VT_OUTPUT.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(VT_INPUT)
set block [ord::get_db_block]

if {$::env(VT_PHASE) eq "choose"} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  source $::env(PLATFORM_DIR)/setRC.tcl
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC_FILE)
  foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(SPEF_FILE)
  }
  proc top_vt_slack {when} {
    foreach corner [sta::scenes] {
      puts [format "top_eco_vt: %s %s, setup WNS %.1f ps, hold WNS %.1f ps" $corner $when \
        [sta::time_sta_ui [sta::worst_slack_scene $corner max]] [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
    }
  }
  top_vt_slack before
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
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
  # Passes of VT swaps, each timed again on the extraction. Settings here
  # rather than in eco.mk, as spine_offset above: at most vt_passes passes
  # (the first always) while the slow corner's setup WNS is under vt_goal
  # ps, and a launching flop (below) keeps SL only with vt_hold_floor ps of
  # hold or more.
  set vt_passes 3
  set vt_goal 3
  set vt_hold_floor 10
  # Once the resizer has swapped a cell, it reads the nets around it from
  # the global route, not from the extraction: in run clean_build_4 this
  # step read +6.2 ps after its swaps where sign-off read -0.6 ps, on a path
  # of which no cell had changed. The wires stay as they are, so after each
  # pass the extraction is read again and the pass judged on it.
  proc top_vt_extraction {} {
    foreach corner [sta::scenes] {
      read_spef -corner $corner $::env(SPEF_FILE)
    }
  }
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
  puts [format "top_eco_vt: setup WNS %.1f ps on the extraction before the passes" $wns]
  for {set pass 1} {$pass <= $vt_passes && ($pass == 1 || $wns < $vt_goal)} {incr pass} {
    repair_timing -setup -sequence vt_swap -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
    incr resized [top_vt_flavours_only]
    top_vt_extraction
    set previous $wns
    set wns [top_vt_setup_wns]
    puts [format "top_eco_vt: pass %d, setup WNS %.1f ps on the extraction" $pass $wns]
    if {$wns <= $previous + 0.1} {
      break
    }
  }
  # Launching flops
  # A path left short after the passes may have no cell left to swap: in
  # clean_build_4 every data cell from u_vector x[121] to x[99] was SL
  # already, and its flops were L, which the resizer's swaps leave alone.
  # The flop that starts such a path (its output pin is the path's
  # startpoint) takes the SL flavour of its cell if,
  # timed again on the extraction, the hold slack of the paths that it
  # starts stays at vt_hold_floor or more at every corner;
  # otherwise it goes back.
  set flops 0
  if {$wns < $vt_goal} {
    set slow [lindex [sta::scenes] 0]
    set starts {}
    foreach path [find_timing_paths -path_delay max -scene $slow -slack_max $vt_goal \
                    -group_path_count 200 -endpoint_path_count 1] {
      # The startpoint is the flop's output pin, or a port
      set output [get_property $path startpoint]
      set start [sta::sta_to_db_pin $output]
      if {$start ne "NULL" && [string match {*DF*} [[[$start getInst] getMaster] getName]]
          && ![dict exists $starts [$start getInst]]} {
        dict set starts [$start getInst] $output
      }
    }
    dict for {inst output} $starts {
      set old [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $old -> stem]} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
      top_vt_extraction
      set hold 1e9
      foreach corner [sta::scenes] {
        foreach path [find_timing_paths -path_delay min -scene $corner -through $output -group_path_count 1] {
          set hold [expr {min($hold, [get_property $path slack])}]
        }
      }
      if {$hold < $vt_hold_floor} {
        $inst swapMaster [[ord::get_db] findMaster $old]
        top_vt_extraction
        puts [format "top_eco_vt: %s left %s, hold slack of its paths %.1f ps as SL" [$inst getName] $old $hold]
        continue
      }
      incr flops
      puts [format "top_eco_vt: %s takes %sSL, hold slack of its paths %.1f ps" [$inst getName] $stem $hold]
    }
  }
  puts "top_eco_vt: $flops launching flops take the SL flavour"
  top_vt_slack "as written"
  set stream [open $::env(VT_SWAPS) w]
  set swaps 0
  foreach inst [$block getInsts] {
    set old [dict get $masters [$inst getName]]
    set new [[$inst getMaster] getName]
    if {$new ne $old} {
      puts $stream "[$inst getName]\t$old\t$new"
      incr swaps
    }
  }
  close $stream
  puts "top_eco_vt: $swaps swaps written to $::env(VT_SWAPS), $resized of them in place of a change of size"
} elseif {$::env(VT_PHASE) eq "apply"} {
  set db [ord::get_db]
  set stream [open $::env(VT_SWAPS)]
  set swaps 0
  while {[gets $stream line] >= 0} {
    lassign [split $line "\t"] name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
      error "top_eco_vt: $name is not a $old"
    }
    set master [$db findMaster $new]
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
  error "top_eco_vt: VT_PHASE is choose or apply"
}
