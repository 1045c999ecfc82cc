# Partition budgets at the partition pins, for the top's implementation
#
# Sign-off never reads this file. The top's flow SDC sources it, and so does
# the budget read-back on the views. The derivation is in the specification
# (Partition ports, Budgets at the top).

# Budget tables of the partition SDC
# {direction group pins func_max func_min shift_max shift_min} for each row
proc partition_budget_rows {sdc} {
  set stream [open $sdc]
  set lines [split [read $stream] "\n"]
  close $stream
  set rows {}
  set direction ""
  foreach line $lines {
    if {[regexp {^set (input|output)_budgets \{\s*$} $line -> opened]} {
      set direction $opened
      continue
    }
    if {$direction eq ""} {
      continue
    }
    if {[string trim $line] eq "\}"} {
      set direction ""
      continue
    }
    if {![regexp {^\s*(\w+)\s+\{([^\}]*)\}\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*$} $line -> group pins \
            func_max func_min shift_max shift_min]} {
      error "partition budgets: unreadable row in $sdc: [string trim $line]"
    }
    lappend rows [list $direction $group $pins $func_max $func_min $shift_max $shift_min]
  }
  if {![llength $rows]} {
    error "partition budgets: $sdc has no budget table"
  }
  return $rows
}

# Partition latency table: {corner {{slew early late} ...}}, nominal ps
proc partition_latency_table {path} {
  set stream [open $path]
  set table {}
  foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string match "corner*" $line]} {
      continue
    }
    lassign [split $line "\t"] corner slew early late
    dict lappend table $corner [list $slew $early $late]
  }
  close $stream
  if {![dict size $table]} {
    error "partition budgets: $path has no latency rows"
  }
  return $table
}

# Mean early or late latency at a clock pin slew, interpolated
proc partition_latency {table corner slew side} {
  if {![dict exists $table $corner]} {
    error "partition budgets: no latency for corner $corner"
  }
  set column [expr {$side eq "early" ? 1 : 2}]
  set points [lsort -real -index 0 [dict get $table $corner]]
  set last [expr {[llength $points] - 1}]
  for {set index 0} {$index < $last} {incr index} {
    if {$slew <= [lindex $points [expr {$index + 1}] 0] || $index == $last - 1} {
      break
    }
  }
  lassign [lindex $points $index] slew_low
  lassign [lindex $points [expr {$index + 1}]] slew_high
  set low [lindex $points $index $column]
  set high [lindex $points [expr {$index + 1}] $column]
  if {$slew < $slew_low || $slew > $slew_high} {
    error "partition budgets: clock pin slew [format %.1f $slew] ps is outside the latency table"
  }
  return [expr {$low + ($high - $low) * ($slew - $slew_low) / ($slew_high - $slew_low)}]
}

# Early or late arrival of the rising clock at a pin in one scene (ps)
proc partition_clock_arrival {pin scene side} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  dict for {key time} [::clock_arrival::edges $vertex rise $side] {
    lassign $key clock path_scene edge
    if {$clock eq "clk" && $path_scene eq $scene && $edge eq "rise"} {
      lappend found [sta::time_sta_ui $time]
    }
  }
  if {![llength $found]} {
    error "partition budgets: no $side clock arrival at [get_full_name $pin] in $scene"
  }
  return [tcl::mathfunc::$side {*}$found]
}

# Clock driver pins from a pin back to the clock port, and whether the walk
# reached the port through buffers and inverters alone
proc partition_clock_drivers {pin} {
  set drivers {}
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return [list $drivers 0]
    }
    if {[get_ports -quiet -of_objects $net] ne ""} {
      return [list $drivers 1]
    }
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net] {
      if {![get_property $candidate is_hierarchical] && [get_property $candidate direction] eq "output"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list $drivers 0]
    }
    lappend drivers [get_full_name $driver]
    set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return [list $drivers 0]
    }
    set pin [lindex $inputs 0]
  }
}

# Last clock pin shared by the partition's clock pin and a spine register
proc partition_common_pin {clock_pin spine_drivers} {
  foreach driver [lindex [partition_clock_drivers $clock_pin] 0] {
    if {$driver in $spine_drivers} {
      return [get_pins $driver]
    }
  }
  error "partition budgets: [get_full_name $clock_pin] shares no clock driver with the spine's registers"
}

# Budget constraints of every partition instance
#   mode        func, shift or flow (which takes the func figures)
#   late_scene  scene that sets the maxima, with its latency table corner
#   early_scene scene that sets the minima, with its latency table corner
#   hold_credit taken off every minimum (ps)
proc partition_budgets {mode instances sdc latency_path derate_early derate_late late_scene early_scene {hold_credit 0}} {
  set rows [partition_budget_rows $sdc]
  set table [partition_latency_table $latency_path]
  set period [sta::time_sta_ui [[lindex [get_clocks clk] 0] period]]
  set setup_uncertainty 30
  set hold_uncertainty 10
  set column [expr {$mode eq "shift" ? 5 : 3}]
  set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

  # Clock drivers of a spine register that the clock reaches through
  # buffers alone, for the common clock path
  set spine_drivers {}
  if {$built} {
    sta::worst_slack_cmd max
    foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
      if {[string match u_chain* [get_full_name $pin]]} {
        continue
      }
      lassign [partition_clock_drivers $pin] drivers reached
      if {$reached} {
        set spine_drivers $drivers
        break
      }
    }
    if {![llength $spine_drivers]} {
      error "partition budgets: no spine register that the clock reaches through buffers alone"
    }
  }

  foreach instance $instances {
    set clock_pin [get_pins $instance/clk]

    # Mean clock arrival at the partition's registers, and the credit that
    # flat timing gives for the common path to the top's capture
    set mean_late 0.0
    set mean_early 0.0
    set credit_late 0.0
    set credit_early 0.0
    if {$built} {
      lassign $late_scene scene corner
      set slew [sta::time_sta_ui [[lindex [$clock_pin vertices] 0] slew rise max]]
      set mean_late [expr {[partition_clock_arrival $clock_pin $scene max]
                           + $derate_late * [partition_latency $table $corner $slew late]}]
      set early_at_late [expr {[partition_clock_arrival $clock_pin $scene min]
                               + $derate_early * [partition_latency $table $corner $slew early]}]
      set common [partition_common_pin $clock_pin $spine_drivers]
      set credit_late [expr {[partition_clock_arrival $common $scene max] - [partition_clock_arrival $common $scene min]}]

      lassign $early_scene scene corner
      set slew [sta::time_sta_ui [[lindex [$clock_pin vertices] 0] slew rise min]]
      set mean_early [expr {[partition_clock_arrival $clock_pin $scene min]
                            + $derate_early * [partition_latency $table $corner $slew early]}]
      set late_at_early [expr {[partition_clock_arrival $clock_pin $scene max]
                               + $derate_late * [partition_latency $table $corner $slew late]}]
      set credit_early [expr {[partition_clock_arrival $common $scene max] - [partition_clock_arrival $common $scene min]}]
    } else {
      set early_at_late 0.0
      set late_at_early 0.0
    }

    foreach row $rows {
      lassign $row direction group patterns
      set maximum [lindex $row $column]
      set minimum [expr {[lindex $row [expr {$column + 1}]] - $hold_credit}]
      set pins {}
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet $instance/$pattern]
      }
      if {![llength $pins]} {
        error "partition budgets: group $group matches no pin of $instance"
      }

      # An input is due by the mean plus its budget, and must not come
      # before the mean plus its minimum.
      if {$direction eq "input"} {
        set_output_delay -clock clk -max [expr {$period - $setup_uncertainty - $maximum - $mean_late}] $pins
        set_output_delay -clock clk -min [expr {$hold_uncertainty - $mean_early - $minimum}] $pins
        continue
      }

      # An output leaves so as to leave the top its budget before capture.
      set_input_delay -clock clk -max [expr {$period - $setup_uncertainty - $maximum + $early_at_late - $credit_late}] $pins
      set_input_delay -clock clk -min [expr {$late_at_early + $hold_uncertainty + $credit_early - $minimum}] $pins
    }
    puts [format "partition budgets: %s mean clock arrival %.1f ps late, %.1f ps early, common path credit %.1f / %.1f ps" \
      $instance $mean_late $mean_early $credit_late $credit_early]
  }
}
