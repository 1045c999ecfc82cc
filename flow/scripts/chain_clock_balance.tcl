# Procedures that balance the clock taps of cpe_chain after the tree is built
#
# A tap is a pin where one group of sinks joins the tree: the clock pin of
# a gate, the input of the ungated register tree, or the input of a RAM's
# clock buffer. Every early tap gets pad buffers in front of it, a late one
# with pads drops one, and a tap left late gets faster pads.
# Arrivals are the late ones at the slow corner.

set ::chain_pad_prefix chain_clock_pad_
set ::chain_pad_count 0
set ::chain_pad_pass {}

proc chain_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc chain_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Whether a clock gate lies anywhere below the net. The tree builder's
# dummy loads are buffers with no output net.
proc chain_cone_has_gate {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    if {[chain_is_buffer $inst] && [chain_cone_has_gate [[$inst findITerm Y] getNet]]} {
      return 1
    }
  }
  return 0
}

proc chain_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "chain_clock_balance: no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

# Taps and their sinks. The result is a dict from each tap's ITerm to the
# timing pins of its sinks. Gates, the root's ungated subtrees (or, with
# leaves set, each leaf buffer of them) and the RAM buffers are taps; every
# flop is found below exactly one of them.
proc chain_tap_groups {root_net ram_buffers {leaves 0}} {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      dict set taps [$inst findITerm CLK] {}
    }
  }
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [chain_is_buffer $inst] && ![chain_cone_has_gate [[$inst findITerm Y] getNet]]} {
      dict set taps $iterm {}
    }
  }
  set ram_pins {}
  if {[llength $ram_buffers]} {
    set ram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]
  }
  foreach pin $ram_pins {
    set driver [chain_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver eq "" || [lsearch $ram_buffers [$driver getInst]] < 0} {
      error "chain_clock_balance: [get_full_name $pin] has no RAM clock buffer"
    }
    dict lappend taps [[$driver getInst] findITerm A] $pin
  }

  # Each flop climbs through the buffers to its tap
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set sink [sta::sta_to_db_pin $pin]
    if {[[[$sink getInst] getMaster] isBlock]} {
      continue
    }
    set iterm $sink
    while {1} {
      set driver [chain_driver [$iterm getNet]]
      if {$driver eq ""} {
        error "chain_clock_balance: [$sink getName] has no clock driver"
      }
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        dict lappend taps [$inst findITerm CLK] $pin
        break
      }
      if {![chain_is_buffer $inst]} {
        error "chain_clock_balance: no tap above [$sink getName]"
      }
      set iterm [$inst findITerm A]
      if {$leaves && ![dict exists $taps $iterm]} {
        dict set taps $iterm {}
      }
      if {[dict exists $taps $iterm]} {
        dict lappend taps $iterm $pin
        break
      }
    }
  }
  return $taps
}

# Gives the flops that a tree buffer drives beside other tree buffers a
# buffer of their own, of the same cell, at their mean location. Left on
# the shared buffer, they make its input their tap, and pads for them delay
# every leaf below it: in one tree a flop 60 um from its level-2 buffer
# drew a pad there that put that buffer's three leaves on the west edge
# 44 ps after the flops' mean (ungated spread 57.6 ps against 28.1 ps in
# the layout before). Returns the number of buffers added.
proc chain_split_mixed_buffers {} {
  set block [ord::get_db_block]
  set added 0
  foreach inst [$block getInsts] {
    if {![chain_is_buffer $inst] || ![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set flops {}
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match SDF* [[$load getMaster] getName]] || [string match DFF* [[$load getMaster] getName]]} {
        lappend flops $iterm
      } elseif {[chain_is_buffer $load] && [[$load findITerm Y] getNet] ne "NULL"} {
        incr buffers
      }
    }
    if {![llength $flops] || !$buffers} {
      continue
    }
    set name chain_clock_split_[incr added]
    set split [odb::dbInst_create $block [$inst getMaster] $name]
    set split_net [odb::dbNet_create $block ${name}_clk]
    $split_net setSigType CLOCK
    [$split findITerm A] connect $net
    [$split findITerm Y] connect $split_net
    set sum_x 0
    set sum_y 0
    foreach iterm $flops {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm disconnect
      $iterm connect $split_net
    }
    $split setLocation [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]
    $split setPlacementStatus PLACED
    puts "chain_clock_balance: [llength $flops] flops of [$inst getName] moved to $name"
  }
  return $added
}

proc chain_group_mean {sinks} {
  set sum 0.0
  foreach sink $sinks {
    set sum [expr {$sum + [chain_arrival $sink]}]
  }
  return [expr {$sum / [llength $sinks]}]
}

# Pad buffer right in front of a tap
proc chain_add_pad {tap master} {
  set block [ord::get_db_block]
  set name $::chain_pad_prefix[incr ::chain_pad_count]
  set pad [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$pad findITerm A] connect [$tap getNet]
  $tap disconnect
  $tap connect $net
  [$pad findITerm Y] connect $net
  lassign [[$tap getInst] getLocation] x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
}

# Pad right in front of a tap, or empty
proc chain_pad_of {tap} {
  set driver [chain_driver [$tap getNet]]
  if {$driver ne "" && [string match $::chain_pad_prefix* [[$driver getInst] getName]]} {
    return [$driver getInst]
  }
  return ""
}

# Drops the pad in front of a tap; the pad's other loads follow the tap
proc chain_drop_pad {tap} {
  set pad [chain_pad_of $tap]
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $pad} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

# One pass of padding over the taps. Targets is a dict from tap to the
# latency that it must give its sinks; step is the delay of one pad. Every
# error is read before anything changes, because a change moves its
# neighbours too. A tap is padded up to the target or past it, since
# chain_trim_pads takes the excess off later, and a pad added in the last
# pass is never dropped, so that no tap swings between two states.
# Returns the number of taps changed.
proc chain_balance_pass {groups targets pad_master step pass} {
  set errors {}
  set worst 0.0
  dict for {tap sinks} $groups {
    if {[llength $sinks]} {
      set error [expr {[chain_group_mean $sinks] - [dict get $targets $tap]}]
      dict set errors $tap $error
      set worst [expr {max($worst, abs($error))}]
    }
  }
  set changed 0
  dict for {tap error} $errors {
    set fresh [expr {[dict exists $::chain_pad_pass $tap] && [dict get $::chain_pad_pass $tap] == $pass - 1}]
    if {$error > 0.6 * $step && [chain_pad_of $tap] ne "" && !$fresh} {
      chain_drop_pad $tap
      incr changed
    } elseif {$error < -0.3 * $step} {
      for {set pad 0} {$pad < int(-$error / $step + 0.7)} {incr pad} {
        chain_add_pad $tap $pad_master
      }
      dict set ::chain_pad_pass $tap $pass
      incr changed
    }
  }
  puts [format "chain_clock_balance: worst tap error %.1f ps, %d taps changed" $worst $changed]
  return $changed
}

# Takes the excess off taps that the pads left late: their pads change,
# one at a time from the tap upwards, to a faster cell while that brings
# the tap closer to its target.
proc chain_trim_pads {groups targets faster_master} {
  set trimmed 0
  dict for {tap sinks} $groups {
    if {![llength $sinks]} {
      continue
    }
    set error [expr {[chain_group_mean $sinks] - [dict get $targets $tap]}]
    set pin $tap
    while {$error > 0 && [set pad [chain_pad_of $pin]] ne ""} {
      set previous [$pad getMaster]
      $pad swapMaster $faster_master
      set trial [expr {[chain_group_mean $sinks] - [dict get $targets $tap]}]
      if {abs($trial) >= abs($error)} {
        $pad swapMaster $previous
        break
      }
      set error $trial
      incr trimmed
      set pin [$pad findITerm A]
    }
  }
  puts "chain_clock_balance: $trimmed pads changed to [$faster_master getName]"
}

# Whether a gate drives its flops itself, with no buffer between
proc chain_gate_is_direct {inst} {
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [chain_is_buffer [$iterm getInst]]} {
      return 0
    }
  }
  return 1
}

# Latency that the padding aims at: a quantile of the directly driven gates
proc chain_direct_target {groups quantile} {
  set means {}
  dict for {tap sinks} $groups {
    set inst [$tap getInst]
    if {[llength $sinks] && [string match ICG* [[$inst getMaster] getName]] && [chain_gate_is_direct $inst]} {
      lappend means [chain_group_mean $sinks]
    }
  }
  set means [lsort -real $means]
  set target [lindex $means [expr {int($quantile * ([llength $means] - 1))}]]
  puts [format "chain_clock_balance: %d directly driven gates from %.1f to %.1f ps, target %.1f ps" \
    [llength $means] [lindex $means 0] [lindex $means end] $target]
  return $target
}

# Worst setup slack into a group's flops and out of them
proc chain_group_slacks {sinks} {
  set into 1e9
  set out 1e9
  foreach pin $sinks {
    set flop [get_cells -of_objects $pin]
    foreach data [get_pins -of_objects $flop -filter "direction == input"] {
      if {[get_property $data name] in {D SI}} {
        set into [expr {min($into, [get_property $data slack_max])}]
      }
    }
    foreach output [get_pins -of_objects $flop -filter "direction == output"] {
      set out [expr {min($out, [get_property $output slack_max])}]
    }
  }
  return [list $into $out]
}

