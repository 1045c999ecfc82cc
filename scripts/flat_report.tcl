# Flat timing and clock latency reports of cpe_top with its partitions for the hand-off views (sta)

source [file join [file dirname [info script]] flat_load.tcl]

set report_dir [setting REPORT_DIR]
set path_count [setting REPORT_PATH_COUNT]
file mkdir $report_dir

set marker {[RAM estimate]}
set estimate_line "Figures marked $marker rest on the typical-only Liberty of the RAMs, which is derated by 10% in place of real slow and fast corners."

proc is_ram {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  return [string match fakeram* [get_property [$pin instance] ref_name]]
}

# Port, one partition's name, or spine
proc location {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set head [lindex [split [get_full_name $pin] /] 0]
  if {$head in $::partitions} {
    return $head
  }
  return spine
}

proc path_group_of {start end} {
  set from [location $start]
  set to [location $end]
  if {$from eq "port" || $to eq "port"} {
    return port
  }
  if {$from eq $to} {
    return [expr {$from eq "spine" ? "spine" : "partition"}]
  }
  return boundary
}

# RAMs
set ram_cells [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*" *]
set ram_clock_pins [get_pins -quiet -of_objects $ram_cells -filter "name == clk"]
if {[llength $ram_cells] == 0 || [llength $ram_clock_pins] != [llength $ram_cells]} {
  error "flat_report: found [llength $ram_cells] RAMs and [llength $ram_clock_pins] RAM clock pins in cpe_top"
}

# Path groups
# Every leaf instance and port falls in exactly one group. A path that is
# left in a default group (clk, path delay) stops the report.
set members(spine) {}
foreach partition $partitions {
  set members($partition) {}
}
foreach inst [sta::network_leaf_instances] {
  set head [lindex [split [get_full_name $inst] /] 0]
  if {$head in $partitions} {
    lappend members($head) $inst
  } else {
    lappend members(spine) $inst
  }
}
set inside_partitions {}
foreach partition $partitions {
  lappend inside_partitions {*}$members($partition)
}

group_path -name port -from [all_inputs -no_clocks]
group_path -name port -to [all_outputs]
group_path -name spine -from $members(spine) -to $members(spine)
group_path -name boundary -from $members(spine) -to $inside_partitions
foreach partition $partitions {
  group_path -name partition -from $members($partition) -to $members($partition)
  set others $members(spine)
  foreach other $partitions {
    if {$other ne $partition} {
      lappend others {*}$members($other)
    }
  }
  group_path -name boundary -from $members($partition) -to $others
}
set groups {partition spine boundary port}

set report_options {-fields {slew cap fanout} -digits 1 -format full}
sta::parse_report_path_options flat_report report_options full 0

proc path_text {path_end} {
  sta::redirect_string_begin
  sta::report_path_ends [list $path_end]
  return [string trim [sta::redirect_string_end] \n]
}

proc add_path {title check rank path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set note ""
  if {[is_ram $start] || [is_ram $end]} {
    set note $::marker
  }
  set slack [format %.1f [get_property $path slack]]
  lappend ::summary [string trimright [format "%-16s %-5s %2d %8s  %s -> %s %s" $title $check $rank $slack \
    [get_full_name $start] [get_full_name $end] $note]]
  lappend ::details [string trimright "### $title $check $rank: slack $slack ps $note"] [path_text $path] ""
}

# Timing paths
set summary {}
set details {}
foreach {check side} {setup max hold min} {
  foreach group $groups {
    set paths [find_timing_paths -path_delay $side -path_group $group -group_path_count $path_count \
      -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      error "flat_report: no $check path in group $group in $mode at $corner"
    }
    set rank 0
    foreach path $paths {
      incr rank
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      if {[path_group_of $start $end] ne $group} {
        error "flat_report: [get_full_name $start] to [get_full_name $end] is in group $group"
      }
      add_path $group $check $rank $path
    }
  }

  # The RAMs' own paths seldom make a group's worst few, so they are listed
  # apart as well, whatever their group.
  set ram_paths {}
  foreach direction {-from -to} {
    foreach path [find_timing_paths $direction $ram_cells -path_delay $side -group_path_count $path_count \
        -endpoint_path_count 1 -sort_by_slack] {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      set key "[get_full_name $start] [get_full_name $end]"
      if {![info exists seen($key)]} {
        set seen($key) 1
        lappend ram_paths [list [get_property $path slack] $path "RAM ([path_group_of $start $end])"]
      }
    }
  }
  array unset seen
  if {[llength $ram_paths] == 0} {
    error "flat_report: no $check path starts or ends at a RAM in $mode at $corner"
  }
  set rank 0
  foreach entry [lrange [lsort -real -index 0 $ram_paths] 0 [expr {$path_count - 1}]] {
    lassign $entry slack path title
    add_path $title $check [incr rank] $path
  }

  # Anything outside the four groups
  set strays {}
  foreach name [sta::path_group_names] {
    if {$name in $groups} {
      continue
    }
    # A default group's name can hold a space (path delay).
    foreach path [find_timing_paths -path_delay $side -path_group [list $name] -group_path_count 3 -endpoint_path_count 1] {
      lappend strays "$name: [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    }
  }
  if {[llength $strays]} {
    error "flat_report: $check paths outside the four groups in $mode at $corner, such as [join $strays {; }]"
  }
}

set timing_report $report_dir/timing_${mode}_${corner}.rpt
set stream [open $timing_report w]
puts $stream "# Flat timing of cpe_top with [join $partitions {, }], mode $mode, corner $corner"
puts $stream "# $estimate_line"
puts $stream "# Groups: partition (both ends in one partition), spine (both ends in the top outside the partitions),"
puts $stream "# boundary (the ends in different places), port (either end at a top port). RAM rows list the worst paths"
puts $stream "# that start or end at a RAM, with the group each belongs to. Times in ps."
puts $stream ""
puts $stream "## Summary"
puts $stream [format "%-16s %-5s %2s %8s  %s" group check # slack "startpoint -> endpoint"]
puts $stream [join $summary \n]
puts $stream ""
puts $stream "## Paths"
puts $stream ""
puts $stream [join $details \n]
puts $stream "# end of report"
close $stream
puts "flat_report: [llength $summary] paths in $timing_report"

# Clock latency
# The clock report is written in func only, which is the mode whose tree
# the hand-off describes. Latency is the late arrival of the active edge.
if {$mode ne "func"} {
  exit
}
set clock [get_clocks clk]
set sinks [lsort -unique [concat [all_registers -clock $clock -edge_triggered -clock_pins] $ram_clock_pins]]

set latencies {}
foreach pin $sinks {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set note ""
  if {[is_ram $pin]} {
    set note $marker
  }
  lappend latencies [list [sink_latency $clock $pin flat_report] [get_full_name $pin] $cell $note [location $pin]]
}
set latencies [lsort -real -index 0 $latencies]

proc spread_rows {title latencies} {
  lassign [lindex $latencies 0] early early_pin early_cell early_note
  lassign [lindex $latencies end] late late_pin late_cell late_note
  set skew_note [expr {$early_note ne "" || $late_note ne "" ? $::marker : ""}]
  return [list \
    [string trimright [format "%-12s insertion %6.1f ps at %s (%s) %s" $title $late $late_pin $late_cell $late_note]] \
    [string trimright [format "%-12s earliest  %6.1f ps at %s (%s) %s" $title $early $early_pin $early_cell $early_note]] \
    [string trimright [format "%-12s skew      %6.1f ps %s" $title [expr {$late - $early}] $skew_note]]]
}

set flops [lsearch -all -inline -not -index 3 -exact $latencies $marker]
set rows [spread_rows "all sinks" $latencies]
lappend rows {*}[spread_rows "flops only" $flops]
foreach region [concat $partitions spine] {
  set inside [lsearch -all -inline -index 4 -exact $latencies $region]
  if {[llength $inside] == 0} {
    error "flat_report: no clk sink in $region"
  }
  lappend rows {*}[spread_rows $region $inside]
}

set clock_report $report_dir/clock_${corner}.rpt
set stream [open $clock_report w]
puts $stream "# Flat latency of clk over every flop and RAM clock pin of cpe_top with [join $partitions {, }], mode func, corner $corner"
puts $stream "# $estimate_line"
puts $stream ""
puts $stream "## Summary"
puts $stream [format "%d sinks, %d of them RAM clock pins" [llength $sinks] [llength $ram_clock_pins]]
puts $stream [join $rows \n]
puts $stream ""
puts $stream "## Latency of each sink (ps)"
foreach entry $latencies {
  lassign $entry latency pin cell note
  puts $stream [string trimright [format "%-90s %-22s %7.1f %s" $pin $cell $latency $note]]
}
puts $stream "# end of report"
close $stream
puts "flat_report: [llength $sinks] clk sinks in $clock_report"
