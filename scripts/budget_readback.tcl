# Outside shares at the partition pins as the top's flow reads them (sta)
#
# The top with the partition's budget model and the budget constraints of
# constraints/cpe_top_budgets.tcl, on sign-off's extraction of the top, in
# one mode and corner. Each group's share in each instance is its budget
# less the worst slack of its budget checks (plus, for a minimum), and must
# equal the share that rebudget.tcl measured in flat timing (SHARES_TABLE)
# within TOLERANCE_PS.

source [file join [file dirname [info script]] flat_load.tcl]

set latency_corner [dict get {SS slow TT typ FF fast} $corner]
set tolerance [setting TOLERANCE_PS]
set side [expr {$corner eq "SS" ? "max" : "min"}]
set budget_sdc [need_file [setting BUDGET_SDC]]

# The constraints can be built from another copy of the budgets, to see a
# wrong one fail.
set constrained_sdc $budget_sdc
if {[info exists ::env(CONSTRAINED_SDC)]} {
  set constrained_sdc [need_file $::env(CONSTRAINED_SDC)]
}

source [need_file [file join [file dirname [setting TOP_SDC]] cpe_top_budgets.tcl]]
partition_budgets $mode $partitions $constrained_sdc [need_file [setting LATENCY_TABLE]] \
  $ocv_early $ocv_late [list default $latency_corner] [list default $latency_corner]

# Flat shares of rebudget.tcl: {instance group direction} -> share
set flat {}
set stream [open [need_file [setting SHARES_TABLE]]]
gets $stream header
if {[lrange [split $header \t] 0 6] ne {mode corner instance group direction side budget_ps}} {
  error "budget_readback: [setting SHARES_TABLE] is no rebudget table"
}
while {[gets $stream line] >= 0} {
  lassign [split $line \t] row_mode row_corner instance group direction row_side share
  if {$row_mode ne $mode || $row_corner ne $corner || $row_side ne $side} {
    error "budget_readback: [setting SHARES_TABLE] holds a $row_mode $row_corner $row_side row"
  }
  dict set flat [list $instance $group $direction] $share
}
close $stream

# Budget of each group in this mode, on this side
set column [expr {($mode eq "shift" ? 5 : 3) + ($side eq "min" ? 1 : 0)}]
set results [open $work/readback.tsv w]
puts $results "mode\tcorner\tinstance\tgroup\tdirection\tside\tbudget_ps\tflow_ps\tflat_ps\tdifference_ps\tpin"
set failures 0
set compared 0
foreach instance $partitions {
  foreach row [partition_budget_rows $budget_sdc] {
    lassign $row direction group patterns
    set budget [lindex $row $column]
    set worst ""
    set worst_pin ""
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $instance/$pattern] {
        # The slack of the pin's own worst path, as rebudget.tcl reads it
        set path [lindex [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path eq ""} {
          continue
        }
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
          continue
        }
        set share [expr {$side eq "max" ? $budget - $slack : $budget + $slack}]
        if {$worst eq "" || ($side eq "max" ? $share > $worst : $share < $worst)} {
          set worst $share
          set worst_pin [get_full_name $pin]
        }
      }
    }

    set key [list $instance $group $direction]
    set measured [expr {[dict exists $flat $key] ? [dict get $flat $key] : "none"}]
    set read [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
    if {$read eq "none" && $measured eq "none"} {
      set difference "none"
    } elseif {$read eq "none" || $measured eq "none"} {
      set difference "unmatched"
      incr failures
    } else {
      set difference [format %.1f [expr {$worst - $measured}]]
      incr compared
      if {abs($worst - $measured) > $tolerance} {
        incr failures
      }
    }
    puts $results [join [list $mode $corner $instance $group $direction $side $budget $read $measured $difference $worst_pin] \t]
    puts [format "budget_readback: %s %s %s %-6s %-6s %s budget %s, flow %s, flat %s ps (%s)" \
      $mode $corner $instance $group $direction $side $budget $read $measured $difference]
  }
}
close $results

if {$compared == 0} {
  error "budget_readback: no group was compared"
}
if {$failures} {
  puts "budget_readback: FAIL $mode $corner: $failures of the groups differ from flat timing by more than $tolerance ps or are read on one side only"
  exit 1
}
puts "budget_readback: PASS $mode $corner: $compared groups within $tolerance ps of flat timing"
