# Outside share of the period at each partition pin, read from flat timing (sta)

source [file join [file dirname [info script]] flat_load.tcl]

set table_path [setting BUDGET_TABLE]
set groups [setting BUDGET_GROUPS]
set period [sta::time_sta_ui [[lindex [get_clocks clk] 0] period]]
set setup_uncertainty 30
set hold_uncertainty 10

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# Mean clock arrival at one partition's registers
# The early and the late mean, since the partition's constraints launch an
# input from the late arrival of their reference register and capture an
# output on its early one. The RAMs are left out, as sign-off leaves every
# macro out when it picks that register.
proc partition_mean {partition} {
  set early_sum 0.0
  set late_sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![string match $partition/* $name]
        || [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![finite $early] || ![finite $late]} {
      error "rebudget: no clock arrival at $name"
    }
    set early_sum [expr {$early_sum + $early}]
    set late_sum [expr {$late_sum + $late}]
    incr count
  }
  if {$count == 0} {
    error "rebudget: no register clock pin in $partition"
  }
  return [list [expr {$early_sum / $count}] [expr {$late_sum / $count}] $count]
}

# Leaf pins on the partition's own net of one of its pins
proc inside_pins {hpin direction} {
  set net [get_nets -quiet [get_full_name $hpin]]
  if {$net eq ""} {
    error "rebudget: no net inside [get_full_name $hpin]"
  }
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
      lappend found $pin
    }
  }
  return $found
}

# Worst figure of one pin, or "" without a constrained path
#   input, max: latest arrival; input, min: earliest arrival
#   output, max: earliest required time; output, min: latest hold requirement
# An output's required time is read on its own worst path, as arrival plus
# slack there. The pin's own required time would take the common-clock
# credit of another path into the same capture: a spine register launching
# into the AND gate behind u_chain0's wl_chan_free left that pin 41.2 ps
# later than its own path allows.
# A scan output is captured by a lockup latch at the top, which opens on
# the falling edge and may take data until it closes on the next rising
# one, so its required time is that of the closing edge.
proc pin_figure {pin direction side} {
  if {$direction eq "input"} {
    set values {}
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_${side}_$edge]
      if {[finite $arrival]} {
        lappend values $arrival
      }
    }
    if {![llength $values]} {
      return ""
    }
    return [tcl::mathfunc::[expr {$side eq "max" ? "max" : "min"}] {*}$values]
  }
  set path [lindex [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq "" || ![finite [get_property $path slack]]} {
    return ""
  }
  set arrival ""
  foreach point [get_property $path points] {
    if {[get_property $point pin] eq $pin} {
      set arrival [get_property $point arrival]
    }
  }
  if {$arrival eq ""} {
    error "rebudget: the worst path through [get_full_name $pin] does not pass it"
  }
  set slack [get_property $path slack]
  if {$side eq "min"} {
    return [expr {$arrival - $slack}]
  }
  set required [expr {$arrival + $slack}]
  if {[string match DLL* [get_property [get_cells -of_objects [get_property $path endpoint]] ref_name]]} {
    set required [expr {$required + $::period / 2.0}]
  }
  return $required
}

set side [expr {$corner eq "SS" ? "max" : "min"}]
set paths_report $work/boundary_${mode}_${corner}.rpt
file delete $paths_report
set table [open $table_path w]
puts $table "mode\tcorner\tinstance\tgroup\tdirection\tside\tbudget_ps\tpins\ttimed\tworst_pin"
foreach partition $partitions {
  lassign [partition_mean $partition] early late registers
  puts [format "rebudget: %s %s %s clock arrival %.1f ps early, %.1f ps late, mean of %d registers" \
    $mode $corner $partition $early $late $registers]
  foreach group $groups {
    lassign $group name patterns
    set hierarchical {}
    foreach pattern $patterns {
      lappend hierarchical {*}[get_pins -quiet $partition/$pattern]
    }
    if {![llength $hierarchical]} {
      error "rebudget: group $name matches no pin of $partition"
    }
    foreach direction {input output} {
      set worst ""
      set worst_pin ""
      set pins 0
      set timed 0
      foreach hpin $hierarchical {
        if {[get_property $hpin direction] ne $direction} {
          continue
        }
        set inside [inside_pins $hpin $direction]
        if {![llength $inside]} {
          error "rebudget: [get_full_name $hpin] reaches no cell inside the partition"
        }
        incr pins
        foreach pin $inside {
          set figure [pin_figure $pin $direction $side]
          if {$figure eq ""} {
            continue
          }
          incr timed

          # Outside share, in the partition's SDC terms
          if {$direction eq "input"} {
            set budget [expr {$figure - ($side eq "max" ? $late : $early)}]
          } elseif {$side eq "max"} {
            set budget [expr {$period + $early - $setup_uncertainty - $figure}]
          } else {
            set budget [expr {$late + $hold_uncertainty - $figure}]
          }
          if {$worst eq "" || ($side eq "max" ? $budget > $worst : $budget < $worst)} {
            set worst $budget
            set worst_pin [get_full_name $pin]
          }
        }
      }
      if {$pins == 0} {
        continue
      }
      if {$worst_pin ne ""} {
        report_checks -through [get_pins $worst_pin] -path_delay $side -fields {slew cap fanout} -digits 1 >> $paths_report
      }
      set shown [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
      puts $table [join [list $mode $corner $partition $name $direction $side $shown $pins $timed $worst_pin] \t]
      puts [format "rebudget: %s %s %s %-6s %-6s %s %s ps (%d pins, %d timed) at %s" \
        $mode $corner $partition $name $direction $side $shown $pins $timed $worst_pin]
    }
  }
}
close $table
puts "rebudget: table in $table_path, worst boundary paths in $paths_report"
