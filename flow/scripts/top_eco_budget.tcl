# cpe_top budget step after the skew step, on the routed database
#
# Reads ECO_INPUT with its parasitics (SPEF_FILE) and the SDC afresh, reads
# every partition pin's outside share through the partitions' views
# (top_budget_shares.tcl, against the budgets of BUDGET_SDC and the latency
# table PARTITION_LATENCY_TABLE), plans every edit on that reading, then
# makes them in the database with no timing query between edits, and routes
# the changed nets alone. It runs twice (BUDGET_PASS): the structure pass
# on the skew step's database sizes, buffers and takes hold buffers out;
# the clock pass, on the structure pass's extraction, clocks launching
# registers earlier and delays pins under their minimum, where each pin's
# minimum is read after the structure pass has sped its paths up.
#
# A pin is over where its share at SS lies within budget_margin_max of its
# budget or beyond it, and under where its share at FF lies within
# budget_margin_min of its minimum or below it. The margins cover the
# difference between this reading and make rebudget's flat one, which
# counts from the partition's own pin buffer: on clean_build_10 the flat
# maxima read 0.6 to 11.8 ps above this reading in every failing group, and
# the flat minima at most 0.6 ps below it (run budget_reading_1). Inputs
# launched from ports (the rx_ group) are read in the flat frame
# (top_budget_shares.tcl).
#
# Input over (the path from a spine register to the pin, at SS),
# structure pass:
#   - its buffers and inverters take BUFx6f or INVx5 in SL, other cells SL;
#   - a path net with loads more than repeater_reach um from its driver
#     takes a BUFx6f repeater halfway to those loads, again until none is
#     that far (up to four);
#   - a pin on a driver net of more than bypass_fanout loads moves to a
#     new BUFx6f beside it, fed from that driver's input net;
# clock pass:
#   - the launching register's leaf buffer loses the pads in front of it
#     (BUFx2 of the tree's balance, top_clock_pads.tcl), one at a time
#     until the pins it serves are inside their margin, so that every
#     register on the leaf clocks that much earlier, where each register
#     on the leaf stays at or after clock_earliest ps at SS, keeps
#     early_setup_floor ps of setup on the paths into it and hold_floor ps
#     of hold at FF on the paths it starts to other leaves past the shift,
#     and every partition input that it reaches keeps its minimum and
#     every partition output that it takes its maximum;
#   - a launching register still over after that takes its SL twin, where
#     the paths it starts keep hold_floor ps of hold at FF.
# Output over (the path from the pin to a spine register, at SS), and input
# from a port over (the path from the port to the pin, at SS), both passes:
#   - hold buffers on the path outside the partition come out while the
#     pin's minimum keeps budget_margin_min ps and the path's hold at FF
#     hold_floor ps, where the buffer has one driver and one load;
#   - its other cells take SL where the minimum keeps swap_room ps.
# A port path's hold buffers keep its hold at FF: sizing them up as
# drivers, as the rule for a register's input path does, would take it.
# Pin under, clock pass: delay_cell buffers next to the pin, as many as it
# needs, where its maximum keeps its margin. A cell's delay is taken as the
# median at FF and at SS of the delay_cell hold buffers already in the
# database.
#
# The step fails if a changed net has no wires after routing. The flow
# then extracts and runs the VT step's trim; make -C flow top-budget-report
# reads the shares of the final database.

set eco_tag top_eco_budget
set eco_input $::env(ECO_INPUT)
set eco_sdc $::env(TOP_SDC_FILE)
source $::env(FLOW_SCRIPTS)/eco_common.tcl
source $::env(FLOW_SCRIPTS)/top_budget_shares.tcl
source $::env(FLOW_SCRIPTS)/top_clock_pads.tcl
set ::budget_table [budget_table $::env(BUDGET_SDC)]
set ::budget_latency [budget_latency_table $::env(PARTITION_LATENCY_TABLE)]

set partitions {u_chain0 u_chain1 u_chain2 u_chain3}
set budget_margin_max 12
set budget_margin_min 2
set hold_floor 15
# The flat clock of clean_build_10 read 573.1 ps at its latest clock pin at
# SS: clock pins at 480 ps or later keep the flat skew within 93.1 ps of its
# 100 ps limit (Specification, Clocks).
set clock_earliest 480
set early_setup_floor 10
set repeater_reach 60
set bypass_fanout 8
set swap_room 10
set driver_buffer BUFx6f_ASAP7_75t_SL
set driver_inverter INVx5_ASAP7_75t_SL
set flop_swap_fast 6
# The flow's hold buffer
set delay_cell BUFx2_ASAP7_75t_R
set budget_pass $::env(BUDGET_PASS)
if {$budget_pass ni {structure clock}} {
  error "$eco_tag: BUDGET_PASS is '$budget_pass', not structure or clock"
}

set block [ord::get_db_block]
set db [ord::get_db]
set shares [budget_shares $partitions]
budget_summary $shares "before the $budget_pass pass" $eco_tag $budget_margin_max $budget_margin_min

proc budget_window {share} {
  lassign $share pin group direction max min
  lassign [dict get $::budget_table $direction,$group] - - bmax bmin
  return [list $bmax $bmin]
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The SL twin of a cell, or empty
proc sl_master {master} {
  if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} twin]} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# The database ITerm of a partition pin
proc partition_iterm {pin_name} {
  lassign [split $pin_name /] partition name
  return [[[ord::get_db_block] findInst $partition] findITerm $name]
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc in_top {inst} {
  return [expr {![[$inst getMaster] isBlock]}]
}

# A hold buffer that can come out: its input net has its driver (a cell or
# a port) and this buffer alone, its output net this buffer and one load
proc removable_hold {inst} {
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  if {$in eq "NULL" || $out eq "NULL" || [llength [$out getITerms]] != 2 || [llength [$out getBTerms]] != 0} {
    return 0
  }
  set iterms [llength [$in getITerms]]
  set bterms [llength [$in getBTerms]]
  return [expr {$iterms == 2 || ($iterms == 1 && $bterms == 1)}]
}

# Plan
set masters {}
set path_nets {}
set launchers {}
set pin_need {}
set min_pins {}
set max_room {}
set max_pins {}
set bypass {}
set removals {}
set delays {}
set min_room {}

foreach share $shares {
  lassign $share pin group direction max min
  lassign [budget_window $share] bmax bmin
  set from_port [expr {$group in $::budget_port_groups}]
  if {$direction eq "input" && $min ne ""} {
    dict set min_room [get_full_name $pin] [expr {$min - $bmin - $budget_margin_min}]
    dict set min_pins [get_full_name $pin] $pin
  }
  if {$direction eq "output" && $max ne ""} {
    dict set max_room [get_full_name $pin] [expr {$bmax - $budget_margin_max - $max}]
    dict set max_pins [get_full_name $pin] $pin
  }
  if {$max eq "" || $max <= $bmax - $budget_margin_max} {
    continue
  }
  set path [lindex [find_timing_paths -through $pin -path_delay max -scene slow -group_path_count 1 -endpoint_path_count 1] 0]
  set points [get_property $path points]
  if {$direction eq "input" && !$from_port && $budget_pass eq "clock"} {
    set start [get_property $path startpoint]
    if {![get_property $start is_port]} {
      set flop [sta::sta_to_db_inst [get_cells -of_objects $start]]
      if {[in_top $flop]} {
        dict lappend launchers [$flop getName] [get_full_name $pin]
        dict set pin_need [get_full_name $pin] [expr {$max - ($bmax - $budget_margin_max)}]
      }
    }
    continue
  }
  if {$direction eq "input" && !$from_port} {
    set last ""
    foreach point $points {
      set p [get_property $point pin]
      if {$p eq $pin} {
        break
      }
      if {[get_property $p direction] ne "output" || [get_property $p is_port]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $p]
      set inst [$iterm getInst]
      if {![in_top $inst] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set last $iterm
      dict set path_nets [[$iterm getNet] getName] 1
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isSequential]} {
        continue
      }
      if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(L|R|SL)$} $master] && $master ne $driver_buffer} {
        dict set masters [$inst getName] $driver_buffer
      } elseif {[regexp {^INVx[0-4]_ASAP7_75t_(L|R|SL)$} $master]} {
        dict set masters [$inst getName] $driver_inverter
      } elseif {![string match BUFx* $master] && ![string match INVx* $master] && [sl_master $master] ne ""} {
        dict set masters [$inst getName] [sl_master $master]
      }
    }
    if {$last ne "" && [llength [[$last getNet] getITerms]] - 1 > $bypass_fanout} {
      lappend bypass [get_full_name $pin]
    }
    continue
  }
  # output, or input from a port: hold buffers out, then SL on the rest of
  # the path outside the partition (after the pin for an output, before it
  # for an input)
  set need [expr {$max - ($bmax - $budget_margin_max)}]
  set room [expr {$min - ($bmin + $budget_margin_min)}]
  set slow_delay {}
  set cells {}
  set previous ""
  set passed 0
  foreach point $points {
    set p [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$p eq $pin} {
      set passed 1
    }
    if {$passed == ($direction eq "output") && $previous ne "" && [get_property $p direction] eq "output" && ![get_property $p is_port]} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $p]]
      if {[in_top $inst] && ![[$inst getMaster] isSequential]} {
        if {[string match hold* [$inst getName]] && [removable_hold $inst]} {
          dict set slow_delay [$inst getName] [expr {$arrival - $previous}]
        } else {
          lappend cells $inst
        }
      }
    }
    set previous $arrival
  }
  set path [lindex [find_timing_paths -through $pin -path_delay min -scene fast -group_path_count 1 -endpoint_path_count 1] 0]
  set hold_fast [get_property $path slack]
  set fast_delay {}
  set previous ""
  foreach point [get_property $path points] {
    set p [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $p direction] eq "output" && ![get_property $p is_port]
        && [string match hold* [get_full_name [get_cells -of_objects $p]]]} {
      dict set fast_delay [get_full_name [get_cells -of_objects $p]] [expr {$arrival - $previous}]
    }
    set previous $arrival
  }
  set gained 0
  dict for {cell delay} $slow_delay {
    if {$gained >= $need || ![dict exists $fast_delay $cell] || [dict exists $removals $cell]} {
      continue
    }
    set fast [dict get $fast_delay $cell]
    if {$room - $fast < 0 || $hold_fast - $fast < $hold_floor} {
      continue
    }
    dict set removals $cell 1
    set gained [expr {$gained + $delay}]
    set room [expr {$room - $fast}]
    set hold_fast [expr {$hold_fast - $fast}]
  }
  set swapped 0
  if {$gained < $need && $room >= $swap_room} {
    foreach inst $cells {
      set twin [sl_master [[$inst getMaster] getName]]
      if {$twin ne ""} {
        dict set masters [$inst getName] $twin
        incr swapped
      }
    }
  }
  puts [format "%s: %s %.1f ps over its margin, hold buffers out for %.1f ps, %d cells to SL" \
    $eco_tag [get_full_name $pin] $need $gained $swapped]
}

# Pins under their minimum, with the delay cell's median delays
if {$budget_pass eq "clock"} {
  set fast_delays {}
  set slow_delays {}
  foreach inst [$block getInsts] {
    if {[llength $fast_delays] >= 200} {
      break
    }
    if {[[$inst getMaster] getName] ne $delay_cell || ![string match hold* [$inst getName]]} {
      continue
    }
    set cell [get_cells [$inst getName]]
    set a [get_pins -of_objects $cell -filter "direction == input"]
    set y [get_pins -of_objects $cell -filter "direction == output"]
    lappend fast_delays [expr {[get_property $y arrival_min_rise] - [get_property $a arrival_min_rise]}]
    lappend slow_delays [expr {[get_property $y arrival_max_rise] - [get_property $a arrival_max_rise]}]
  }
  if {[llength $fast_delays] < 20} {
    error "$eco_tag: only [llength $fast_delays] $delay_cell hold buffers to read a delay from"
  }
  set delay_fast [lindex [lsort -real $fast_delays] [expr {[llength $fast_delays] / 2}]]
  set delay_slow [lindex [lsort -real $slow_delays] [expr {[llength $slow_delays] / 2}]]
  puts [format "%s: %s reads %.1f ps at FF and %.1f ps at SS (median of %d hold buffers)" $eco_tag $delay_cell $delay_fast $delay_slow [llength $fast_delays]]
}
foreach share $shares {
  if {$budget_pass ne "clock"} {
    break
  }
  lassign $share pin group direction max min
  lassign [budget_window $share] bmax bmin
  if {$min eq "" || $min >= $bmin + $budget_margin_min} {
    continue
  }
  set need [expr {$bmin + $budget_margin_min - $min}]
  set count [expr {int(ceil($need / double($delay_fast)))}]
  if {$max ne "" && $max + $count * $delay_slow > $bmax - $budget_margin_max} {
    puts [format "%s: %s %.1f ps under its minimum margin, left: %d delay cells would take its maximum over" \
      $eco_tag [get_full_name $pin] $need $count]
    continue
  }
  dict set delays [get_full_name $pin] $count
  puts [format "%s: %s %.1f ps under its minimum margin, takes %d %s" $eco_tag [get_full_name $pin] $need $count $delay_cell]
}

# The least room of the partition pins that each register meets on their
# worst path: rooms and pins are dicts by pin name; side min reads the
# launching register of each pin's earliest path at FF, side max the
# capturing register of its latest path at SS. Only pins within 60 ps of
# their margin are read.
proc register_rooms {rooms pins side} {
  set by_register {}
  dict for {name room} $rooms {
    if {$room > 60} {
      continue
    }
    set scene [expr {$side eq "min" ? "fast" : "slow"}]
    set path [lindex [find_timing_paths -through [dict get $pins $name] -path_delay $side -scene $scene -group_path_count 1 -endpoint_path_count 1] 0]
    set end [get_property $path [expr {$side eq "min" ? "startpoint" : "endpoint"}]]
    if {[get_property $end is_port]} {
      continue
    }
    set flop [[sta::sta_to_db_inst [get_cells -of_objects $end]] getName]
    if {![dict exists $by_register $flop] || $room < [dict get $by_register $flop]} {
      dict set by_register $flop $room
    }
  }
  return $by_register
}
set reach_room {}
set capture_room {}
if {$budget_pass eq "clock"} {
  set reach_room [register_rooms $min_room $min_pins min]
  set capture_room [register_rooms $max_room $max_pins max]
}

# Worst hold slack at FF of the paths that a register starts and that end
# on a register of another leaf (a shift of the whole leaf cancels on the
# paths within it)
proc hold_off_leaf {cell leaf_name} {
  set worst 1e9
  foreach path [find_timing_paths -from $cell -path_delay min -scene fast -group_path_count 20 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {![get_property $end is_port]} {
      set clock [[sta::sta_to_db_inst [get_cells -of_objects $end]] findITerm CLK]
      if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [[$clock getNet] getName] eq $leaf_name} {
        continue
      }
    }
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# A launching register's leaf drops the pads in front of its buffer, one at
# a time, until its pins are inside their margins: every register on the
# leaf then clocks that much earlier, and each of them must keep its
# margins. The tree builder's dummy loads (clkload*) drive nothing.
set early {}
set leaf_shift {}
set leaves_judged {}
dict for {name pins} $launchers {
  set leaf [[[$block findInst $name] findITerm CLK] getNet]
  set leaf_name [$leaf getName]
  if {[dict exists $leaves_judged $leaf_name]} {
    continue
  }
  dict set leaves_judged $leaf_name 1
  set need 0
  set served {}
  dict for {other other_pins} $launchers {
    if {[[[$block findInst $other] findITerm CLK] getNet] eq $leaf} {
      foreach pin $other_pins {
        set need [expr {max($need, [dict get $pin_need $pin])}]
        lappend served $pin
      }
    }
  }
  set driver [output_iterm $leaf]
  set tap [expr {$driver eq "" ? "NULL" : [[$driver getInst] findITerm A]}]
  if {$tap eq "NULL"} {
    puts "$eco_tag: $leaf_name keeps its clock: its driver is not a buffer"
    continue
  }
  set tap_pin [get_pins -of_objects [get_cells [[$driver getInst] getName]] -filter "direction == input"]
  set why ""
  set into 1e9
  set out 1e9
  set room 1e9
  set take 1e9
  set first 1e9
  set count 0
  foreach load [get_pins -of_objects [get_nets $leaf_name] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set inst [sta::sta_to_db_inst $cell]
    if {[string match clkload* [$inst getName]]} {
      continue
    }
    if {![[$inst getMaster] isSequential]} {
      set why "[$inst getName] on it is not a register"
      break
    }
    incr count
    set first [expr {min($first, [get_property $load arrival_max_rise])}]
    foreach p [get_pins -of_objects $cell] {
      if {[get_property $p lib_pin_name] in {D SI}} {
        set into [expr {min($into, [get_property $p slack_max])}]
      }
    }
    set out [expr {min($out, [hold_off_leaf $cell $leaf_name])}]
    if {[dict exists $reach_room [$inst getName]]} {
      set room [expr {min($room, [dict get $reach_room [$inst getName]])}]
    }
    if {[dict exists $capture_room [$inst getName]]} {
      set take [expr {min($take, [dict get $capture_room [$inst getName]])}]
    }
  }
  set pads {}
  set shift_slow 0
  set shift_fast 0
  set at $tap
  while {$why eq "" && $shift_slow < $need && [top_pad_of $at] ne ""} {
    set pad [top_pad_of $at]
    set pad_pin [get_pins -of_objects [get_cells [$pad getName]] -filter "direction == input"]
    set slow [expr {[get_property $tap_pin arrival_max_rise] - [get_property $pad_pin arrival_max_rise]}]
    set fast [expr {[get_property $tap_pin arrival_min_rise] - [get_property $pad_pin arrival_min_rise]}]
    if {$first - $slow < $clock_earliest} {
      set why [format "its registers would clock at %.1f ps at SS" [expr {$first - $slow}]]
    } elseif {$into - $slow < $early_setup_floor} {
      set why [format "setup into its registers %.1f ps" $into]
    } elseif {$out - $fast < $hold_floor} {
      set why [format "hold from its registers to other leaves %.1f ps" $out]
    } elseif {$room - $fast < 0} {
      set why [format "a partition input that its registers reach has %.1f ps of minimum room" $room]
    } elseif {$take - $slow < 0} {
      set why [format "a partition output that its registers take has %.1f ps of maximum room" $take]
    }
    if {$why eq ""} {
      lappend pads [$pad getName]
      set shift_slow $slow
      set shift_fast $fast
      set at [$pad findITerm A]
    }
  }
  if {![llength $pads]} {
    puts "$eco_tag: $leaf_name keeps its clock: [expr {$why eq "" ? "no pad in front of its buffer" : $why}]"
    continue
  }
  dict set early $leaf_name [llength $pads]
  dict set leaf_shift $leaf_name [list $shift_slow $shift_fast]
  puts [format "%s: %s drops %s, %d registers %.1f ps earlier at SS and %.1f ps at FF for %.1f ps needed%s; setup into them %.1f ps, hold to other leaves %.1f ps; for %s" \
    $eco_tag $leaf_name [join $pads] $count $shift_slow $shift_fast $need [expr {$why eq "" ? "" : " (no further: $why)"}] $into $out [join $served]]
}
# A launching register still over after its leaf's shift takes its SL twin
# (SDFHx1 L to SL: about 13 ps less clock-to-QN at SS and flop_swap_fast
# at FF at the spine's loads, from the SEQ libraries), where the paths it
# starts keep hold_floor ps of hold at FF and the partition inputs it
# reaches their minimum, past the leaf's shift and the swap.
dict for {name pins} $launchers {
  if {$budget_pass ne "clock"} {
    break
  }
  set inst [$block findInst $name]
  set leaf_name [[[$inst findITerm CLK] getNet] getName]
  lassign [expr {[dict exists $leaf_shift $leaf_name] ? [dict get $leaf_shift $leaf_name] : {0 0}}] shift_slow shift_fast
  set need 0
  foreach pin $pins {
    set need [expr {max($need, [dict get $pin_need $pin] - $shift_slow)}]
  }
  set twin [sl_master [[$inst getMaster] getName]]
  if {$need <= 0 || $twin eq ""} {
    continue
  }
  set cell [get_cells -of_objects [lindex [get_pins -of_objects [get_nets $leaf_name] -filter "direction == input"] 0]]
  foreach load [get_pins -of_objects [get_nets $leaf_name] -filter "direction == input"] {
    if {[sta::sta_to_db_inst [get_cells -of_objects $load]] eq $inst} {
      set cell [get_cells -of_objects $load]
    }
  }
  set out 1e9
  foreach p [get_pins -of_objects $cell -filter "direction == output"] {
    set out [expr {min($out, [get_property $p slack_min])}]
  }
  set off [hold_off_leaf $cell $leaf_name]
  set room [expr {[dict exists $reach_room $name] ? [dict get $reach_room $name] : 1e9}]
  set hold [expr {min($out - $flop_swap_fast, $off - $shift_fast - $flop_swap_fast)}]
  if {$hold < $hold_floor || $room - $shift_fast - $flop_swap_fast < 0} {
    puts [format "%s: %s keeps its cell, %.1f ps over: hold %.1f ps after the swap, minimum room %.1f ps" $eco_tag $name $need $hold $room]
    continue
  }
  dict set masters $name $twin
  puts [format "%s: %s takes %s for %.1f ps over after its leaf's shift; hold %.1f ps after the swap" $eco_tag $name $twin $need $hold]
}

puts "$eco_tag: [dict size $masters] cells to resize or swap, [dict size $removals] hold buffers out, [dict size $early] leaves clocked earlier, [llength $bypass] pins to bypass, [dict size $delays] pins to delay"

# Edits
set extra_nets {}
set ::budget_count 0
set ::budget_new 0
proc budget_buffer {master location} {
  # names that the structure pass took are skipped
  while {[[ord::get_db_block] findInst top_budget_buffer_[incr ::budget_count]] ne "NULL"} {}
  set name top_budget_buffer_$::budget_count
  incr ::budget_new
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
  return $buffer
}
# A buffer fed from net that takes the given loads onto a net of its own
proc budget_insert {net loads master location} {
  set buffer [budget_buffer $master $location]
  set inner [odb::dbNet_create [ord::get_db_block] [$buffer getName]_net]
  foreach load $loads {
    $load disconnect
    $load connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  return $inner
}

# Every edit in one script body, so that a failure reports its trace
if {[catch {
dict for {name master} $masters {
  [$block findInst $name] swapMaster [$db findMaster $master]
}
set removed 0
foreach cell [dict keys $removals] {
  set inst [$block findInst $cell]
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  if {![removable_hold $inst]} {
    puts "$eco_tag: $cell is not in a chain of single loads, kept"
    continue
  }
  foreach load [$out getITerms] {
    if {[$load getInst] ne $inst} {
      $load disconnect
      $load connect $in
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
  lappend extra_nets $in
  incr removed
}
dict for {name count} $early {
  set tap [[[output_iterm [$block findNet $name]] getInst] findITerm A]
  for {set k 0} {$k < $count} {incr k} {
    top_drop_pad $tap
  }
  lappend extra_nets [$tap getNet]
}
set repeaters 0
dict for {name -} $path_nets {
  set net [$block findNet $name]
  set driver [output_iterm $net]
  if {$driver eq ""} {
    continue
  }
  set from [iterm_location $driver]
  for {set round 0} {$round < 4} {incr round} {
    set far {}
    set sum_x 0
    set sum_y 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set at [iterm_location $load]
      if {[manhattan $from $at] > $repeater_reach * 1000} {
        lappend far $load
        set sum_x [expr {$sum_x + [lindex $at 0]}]
        set sum_y [expr {$sum_y + [lindex $at 1]}]
      }
    }
    if {![llength $far]} {
      break
    }
    set to [list [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]
    set at [list [expr {([lindex $from 0] + [lindex $to 0]) / 2}] [expr {([lindex $from 1] + [lindex $to 1]) / 2}]]
    lappend extra_nets $net
    set net [budget_insert $net $far $driver_buffer $at]
    lappend extra_nets $net
    set from $at
    incr repeaters
    puts [format "%s: repeater on %s for %d loads at (%.1f, %.1f)" $eco_tag $name [llength $far] \
      [expr {[lindex $at 0] / 1000.0}] [expr {[lindex $at 1] / 1000.0}]]
  }
}
# Bypass: the pins of one driver net together, on a buffer at their centre
set bypass_groups {}
foreach name $bypass {
  set iterm [partition_iterm $name]
  dict lappend bypass_groups [[$iterm getNet] getName] $iterm
}
dict for {name iterms} $bypass_groups {
  set net [$block findNet $name]
  set feed [[[[output_iterm $net] getInst] findITerm A] getNet]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [iterm_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set at [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
  lappend extra_nets $net $feed [budget_insert $feed $iterms $driver_buffer $at]
  puts "$eco_tag: [llength $iterms] pins of $name fed from [$feed getName] through top_budget_buffer_$::budget_count"
}
dict for {name count} $delays {
  set iterm [partition_iterm $name]
  set net [$iterm getNet]
  for {set k 0} {$k < $count} {incr k} {
    if {[$iterm isOutputSignal]} {
      set loads {}
      foreach load [$net getITerms] {
        if {$load ne $iterm} {
          lappend loads $load
        }
      }
      set at [iterm_location [lindex $loads 0]]
      lappend extra_nets $net
      set net [budget_insert $net $loads $delay_cell $at]
    } else {
      lappend extra_nets $net
      set net [budget_insert $net [list $iterm] $delay_cell [iterm_location $iterm]]
    }
    lappend extra_nets $net
  }
}
puts "$eco_tag: $removed hold buffers out, $repeaters repeaters, $::budget_new new cells in all"
} message]} {
  puts $::errorInfo
  error "$eco_tag: edits failed: $message"
}

eco_legalize
set nets {}
foreach net [concat [eco_nets_of [eco_changed_insts]] $extra_nets] {
  dict set nets $net 1
}
set nets [dict keys $nets]
eco_destroy_wires $nets
puts "$eco_tag: [llength $nets] nets to route again, every other net keeps its wires"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/[file rootname [file tail $::env(ECO_OUTPUT)]]_drc.rpt -droute_end_iter 64 -verbose 1
foreach net $nets {
  if {[$net getWire] eq "NULL"} {
    error "$eco_tag: [$net getName] has no wires after routing"
  }
}
eco_write $::env(ECO_OUTPUT)
