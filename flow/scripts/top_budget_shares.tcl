# Outside share of the period at each partition pin, read in a cpe_top
# session through the partitions' timing views
#
# Sourced into a session with the top, its corners (slow, fast) and
# parasitics loaded. The figures follow make rebudget's definitions
# (flat timing of both levels), in the top's own terms:
#   reference  the mean clock arrival at a partition's registers: the
#              arrival at its clock pin plus the view's internal latency
#              (PARTITION_LATENCY_TABLE, without derates, interpolated at
#              the pin's slew) under the SDC's OCV derate
#   input      max: latest arrival at the pin at SS less the late reference;
#              min: earliest arrival at FF less the early reference
#   output     max: period + early reference - setup uncertainty - the
#              required time at the pin on its worst path at SS;
#              min: late reference + hold uncertainty - the hold
#              requirement at the pin on its worst path at FF
# The flat figures are read at the partition's own pin buffer, a few um
# inside the pin; the difference is the wire between them.
#
# Inputs launched from ports (budget_port_groups) count from the input
# delay's reference register (at_mean_arrival in the top SDC). Here that is
# the spine register nearest the spine's mean at both corners; flat
# sign-off takes the register nearest the mean of every register of both
# levels at its one corner, where the partitions' registers set the mean.
# Their shares are read in the flat frame: less the arrival of this
# session's reference register (late at SS, early at FF), plus the mean
# arrival of every register of both levels (the spine's registers read
# here, each partition's as its reference times the register count of the
# latency table). On clean_build_11's top this read the rx_ maxima 0.3 to
# 0.4 ps under make rebudget's flat figures and the least minimum 0.6 ps
# under it, where this session's own frame read them 22.3 ps over (run
# rx_frame_1).
#
# The reading of an output's worst path repeats pin_figure of
# scripts/rebudget.tcl, which runs in the checks' own sta sessions; the two
# are kept alike by hand.

set budget_setup_uncertainty 30
set budget_hold_uncertainty 10
set budget_port_groups {rx}

# Budgets of the partition SDC: group -> {direction patterns max min}
proc budget_table {sdc} {
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  set table {}
  foreach direction {input output} {
    if {![regexp "\nset ${direction}_budgets \{(\[^\}\]*(\{\[^\}\]*\}\[^\}\]*)*)\}" $text -> body]} {
      error "budget: no ${direction}_budgets in $sdc"
    }
    set lines {}
    foreach line [split $body \n] {
      if {[string trim $line] ne "" && ![string match #* [string trim $line]]} {
        lappend lines $line
      }
    }
    foreach line $lines {
      if {[llength $line] != 6} {
        error "budget: unparsed budget line '$line' in $sdc"
      }
      lassign $line group patterns func_max func_min
      dict set table $direction,$group [list $direction $patterns $func_max $func_min]
    }
  }
  return $table
}

# Internal latency table: corner -> list of {slew early late}
proc budget_latency_table {file} {
  set stream [open $file]
  gets $stream header
  if {$header ne "corner\tslew_ps\tearly_ps\tlate_ps\tregisters"} {
    error "budget: unexpected header in $file"
  }
  set table {}
  set ::budget_partition_registers ""
  while {[gets $stream line] >= 0} {
    # the table joins one file of each corner, each with its header
    if {$line eq $header} {
      continue
    }
    lassign [split $line \t] corner slew early late registers
    dict lappend table $corner [list $slew $early $late]
    if {![string is integer -strict $registers] || $registers <= 0
        || ($::budget_partition_registers ne "" && $registers != $::budget_partition_registers)} {
      error "budget: register count '$registers' in $file"
    }
    set ::budget_partition_registers $registers
  }
  close $stream
  foreach corner {slow fast} {
    if {![dict exists $table $corner]} {
      error "budget: no $corner rows in $file"
    }
  }
  return $table
}

proc budget_interpolate {rows slew column} {
  set previous ""
  foreach row $rows {
    if {[lindex $row 0] >= $slew} {
      if {$previous eq ""} {
        return [lindex $row $column]
      }
      set fraction [expr {($slew - [lindex $previous 0]) / double([lindex $row 0] - [lindex $previous 0])}]
      return [expr {[lindex $previous $column] + $fraction * ([lindex $row $column] - [lindex $previous $column])}]
    }
    set previous $row
  }
  error "budget: clock slew $slew ps beyond the latency table"
}

# Arrival at a pin in one corner: side max is the latest, min the earliest,
# over both edges
proc budget_arrival {pin corner side {edges {rise fall}}} {
  set best ""
  foreach edge $edges {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] ne $corner} {
        continue
      }
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$best eq "" || ($side eq "max" ? $arrival > $best : $arrival < $best)} {
        set best $arrival
      }
    }
    $paths finish
  }
  return $best
}

# Rising slew at a clock pin in one corner
proc budget_clock_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set slew [$vertex slew_scenes_string rise $corner max 0 3]
  if {![string is double -strict $slew]} {
    error "budget: no $corner slew at [get_full_name $pin]"
  }
  return $slew
}

# Mean register clock arrival of a partition: {early late} in one corner
proc budget_reference {partition corner} {
  set clock_pin [get_pins $partition/clk]
  set early_pin [budget_arrival $clock_pin $corner min rise]
  set late_pin [budget_arrival $clock_pin $corner max rise]
  if {$early_pin eq "" || $late_pin eq ""} {
    error "budget: no $corner clock arrival at $partition/clk"
  }
  set slew [budget_clock_slew $clock_pin $corner]
  set rows [dict get $::budget_latency $corner]
  return [list [expr {$early_pin + $::ocv_early * [budget_interpolate $rows $slew 1]}] \
               [expr {$late_pin + $::ocv_late * [budget_interpolate $rows $slew 2]}]]
}

# Offsets of the flat frame for inputs launched from ports: dict of corner
# (slow, fast) -> the reference register's arrival in this session less the
# mean arrival of every register of both levels
proc budget_port_frame {partitions} {
  set keys [array names ::clock_arrival::chosen clk,*]
  if {[llength $keys] != 1} {
    error "budget: [llength $keys] reference registers of clk in the SDC, not one"
  }
  set reference $::clock_arrival::chosen([lindex $keys 0])
  set frame {}
  foreach corner {slow fast} side {max min} index {1 0} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
      if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        continue
      }
      set arrival [budget_arrival $pin $corner $side rise]
      if {$arrival eq ""} {
        error "budget: no $corner clock arrival at [get_full_name $pin]"
      }
      set sum [expr {$sum + $arrival}]
      incr count
    }
    set spine $count
    foreach partition $partitions {
      set sum [expr {$sum + $::budget_partition_registers * [lindex [budget_reference $partition $corner] $index]}]
      incr count $::budget_partition_registers
    }
    set own [budget_arrival $reference $corner $side rise]
    if {$own eq ""} {
      error "budget: no $corner arrival at the reference register [get_full_name $reference]"
    }
    dict set frame $corner [expr {$own - $sum / $count}]
    puts [format "budget: inputs from ports at %s read %.1f ps earlier: reference register %s at %.1f ps, mean of %d registers %.1f ps (%d of the spine)" \
      $corner [dict get $frame $corner] [get_full_name $reference] $own $count [expr {$sum / $count}] $spine]
  }
  return $frame
}

# Share of one partition pin at one side, or "" where no path is timed
proc budget_share {pin direction side reference} {
  set corner [expr {$side eq "max" ? "slow" : "fast"}]
  lassign $reference early late
  if {$direction eq "input"} {
    set arrival [budget_arrival $pin $corner $side]
    if {$arrival eq ""} {
      return ""
    }
    return [expr {$arrival - ($side eq "max" ? $late : $early)}]
  }
  set path [lindex [find_timing_paths -through $pin -path_delay $side -scene $corner -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq "" || ![string is double -strict [get_property $path slack]] || abs([get_property $path slack]) > 1e6} {
    return ""
  }
  set arrival ""
  foreach point [get_property $path points] {
    if {[get_property $point pin] eq $pin} {
      set arrival [get_property $point arrival]
    }
  }
  if {$arrival eq ""} {
    error "budget: the worst path through [get_full_name $pin] does not pass it"
  }
  set figure [expr {$arrival + ($side eq "max" ? 1 : -1) * [get_property $path slack]}]
  if {$side eq "max"} {
    return [expr {[sta::time_sta_ui [[lindex [get_clocks clk] 0] period]] + $early - $::budget_setup_uncertainty - $figure}]
  }
  return [expr {$late + $::budget_hold_uncertainty - $figure}]
}

# Every timed partition pin: list of {pin group direction max_share min_share}
proc budget_shares {partitions} {
  # Arrivals are searched on demand: make both searches before iterating paths
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set shares {}
  set frame [budget_port_frame $partitions]
  foreach partition $partitions {
    set slow_reference [budget_reference $partition slow]
    set fast_reference [budget_reference $partition fast]
    dict for {key entry} $::budget_table {
      lassign $entry direction patterns
      set group [lindex [split $key ,] 1]
      if {$group eq "scan"} {
        continue
      }
      foreach pattern $patterns {
        foreach pin [get_pins -quiet $partition/$pattern] {
          if {[get_property $pin direction] ne $direction} {
            continue
          }
          set max [budget_share $pin $direction max $slow_reference]
          set min [budget_share $pin $direction min $fast_reference]
          if {$group in $::budget_port_groups} {
            if {$max ne ""} {
              set max [expr {$max - [dict get $frame slow]}]
            }
            if {$min ne ""} {
              set min [expr {$min - [dict get $frame fast]}]
            }
          }
          lappend shares [list $pin $group $direction $max $min]
        }
      }
    }
  }
  return $shares
}

proc budget_write {shares file} {
  set stream [open $file w]
  puts $stream "pin\tgroup\tdirection\tmax_share_ps\tmax_budget_ps\tmin_share_ps\tmin_budget_ps"
  foreach share $shares {
    lassign $share pin group direction max min
    lassign [dict get $::budget_table $direction,$group] - - budget_max budget_min
    puts $stream [join [list [get_full_name $pin] $group $direction \
      [expr {$max eq "" ? "none" : [format %.1f $max]}] $budget_max [expr {$min eq "" ? "none" : [format %.1f $min]}] $budget_min] \t]
  }
  close $stream
}

# Worst share of each group, and the count of pins within the margins of
# their window or outside it
proc budget_summary {shares when tag margin_max margin_min} {
  global budget_table
  set worst {}
  set misses 0
  foreach share $shares {
    lassign $share pin group direction max min
    lassign [dict get $budget_table $direction,$group] - - bmax bmin
    set key "$group $direction"
    if {$max ne "" && (![dict exists $worst $key max] || $max > [dict get $worst $key max])} {
      dict set worst $key max $max
    }
    if {$min ne "" && (![dict exists $worst $key min] || $min < [dict get $worst $key min])} {
      dict set worst $key min $min
    }
    dict set worst $key budget [list $bmax $bmin]
    if {($max ne "" && $max > $bmax - $margin_max) || ($min ne "" && $min < $bmin + $margin_min)} {
      incr misses
    }
  }
  dict for {key figures} $worst {
    lassign [dict get $figures budget] bmax bmin
    puts [format "%s: %s %-12s max %7s ps (budget %s), min %7s ps (budget %s)" $tag $when $key \
      [expr {[dict exists $figures max] ? [format %.1f [dict get $figures max]] : "none"}] $bmax \
      [expr {[dict exists $figures min] ? [format %.1f [dict get $figures min]] : "none"}] $bmin]
  }
  puts "$tag: $when, $misses pins within the margins of a budget or beyond it"
  return $misses
}
