# cpe_top budget step: the partition pins' outside shares brought under the
# partition budgets, on the routed database
#
# Reads ECO_INPUT (the skew step's database) with its extraction
# (SPEF_FILE) and the SDC afresh. The top's flow closes its boundary paths
# against the partitions' timing views, which leave the whole period to a
# path that the partition registers at its pin; nothing held those paths
# to the budgets of the partition SDC (BUDGET_SDC), and in clean_build_10
# make rebudget read five groups over them:
#   cfg_ inputs   469.1 ps against 356: the pair registers of u_chain2 and
#                 u_chain3 drive both pins over one long net behind two
#                 BUFx2, whose wire alone took 113 ps at SS
#   rst_n         636.0 ps against 512: u_chain0 and u_chain1 hang at the
#                 end of the spine's reset tree, behind a 39-load buffer
#   part_, corr_  60.6 and 52.5 ps against 40 and 37: two or three hold
#                 buffers of the ECO rounds behind each pin, on paths whose
#                 hold at FF had 20 to 38 ps above the minimum budget
#   st_drop       69.4 ps against 65 (u_chain3) and 18.7 ps against a
#                 minimum of 19 (u_chain1)
# The shares are read here as top_budget_shares.tcl defines them. Each pin
# is brought to TOP_BUDGET_MARGIN_MAX ps under its maximum at SS and
# TOP_BUDGET_MARGIN_MIN ps over its minimum at FF, margins that cover the
# difference between this reading and make rebudget's flat reading on the
# same layout, and the move of the rerouted nets:
#   - an input over its maximum gets a path delay bound that leaves exactly
#     that much slack, and the resizer repairs setup (buffering and sizing);
#   - an output over its maximum loses the hold buffers behind it, one at a
#     time, as long as its minimum share and the hold slack of the
#     capturing flop at both corners stay above their floors;
#   - a pin under its minimum gets a delay buffer in front of its loads
#     (an output) or of the pin (an input), where its maximum leaves room.
# Groups in TOP_BUDGET_LEFT are read but not changed (see budget.mk).
# Then only the changed nets are routed again, as in the skew step.
#
# The step runs in two sessions (BUDGET_PHASE). With incremental routing
# open, the resizer builds a net's tree from the guides, and from the
# guides that the earlier steps' incremental routing left it could not
# build a cfg_ net's (RSZ-0074, twice). So:
#   edit   reads ECO_INPUT without opening incremental routing, makes the
#          changes above on placement estimates for the changed nets,
#          legalizes, takes the changed nets' wires out, writes their names
#          to BUDGET_NETS and the database to ECO_OUTPUT, and the shares
#          before and after to REPORTS_DIR;
#   route  reads that database, opens incremental routing, marks each
#          listed net changed (one pin off and on again), routes them
#          globally and in detail, checks that each has wires, and writes
#          ECO_OUTPUT with fill.

set eco_tag top_eco_budget
set eco_input $::env(ECO_INPUT)
set eco_sdc $::env(TOP_SDC_FILE)
set phase $::env(BUDGET_PHASE)
if {$phase ni {edit route}} {
  error "$eco_tag: BUDGET_PHASE is edit or route, not $phase"
}

if {$phase eq "route"} {
  source $::env(FLOW_SCRIPTS)/eco_common.tcl
  set stream [open $::env(BUDGET_NETS)]
  set names [split [string trim [read $stream]] \n]
  close $stream
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$eco_tag: no net $name"
    }
    # One pin off and on again, so that incremental routing takes the net
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} {
      error "$eco_tag: net $name has no pin"
    }
    $iterm disconnect
    $iterm connect $net
    lappend nets $net
  }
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
  return
}

# The edit session: the shared ECO set-up without its routing set-up. With
# only the opening of incremental routing left out, the router's database
# callbacks still stood and crashed on the resizer's first swap (signal 11
# in grt::GlobalRouter::addDirtyNet), so the routing layer set-up is left
# out as well.
rename global_route top_budget_global_route
proc global_route {args} {
  puts "top_eco_budget: global_route $args left out in the edit session"
}
set fastroute $::env(FASTROUTE_TCL)
set ::env(FASTROUTE_TCL) /dev/null
source $::env(FLOW_SCRIPTS)/eco_common.tcl
set ::env(FASTROUTE_TCL) $fastroute
rename global_route ""
rename top_budget_global_route global_route
source $::env(FLOW_SCRIPTS)/top_budget_shares.tcl

set ::budget_table [budget_table $::env(BUDGET_SDC)]
set ::budget_latency [budget_latency_table $::env(PARTITION_LATENCY_TABLE)]
set left $::env(TOP_BUDGET_LEFT)
set partitions {u_chain0 u_chain1 u_chain2 u_chain3}
set margin_max $::env(TOP_BUDGET_MARGIN_MAX)
set margin_min $::env(TOP_BUDGET_MARGIN_MIN)
set hold_floor $::env(TOP_BUDGET_HOLD_FLOOR)
set delay_cell $::env(TOP_BUDGET_DELAY_CELL)
set stem [file rootname [file tail $::env(ECO_OUTPUT)]]

set shares [budget_shares $partitions]
budget_write $shares $::env(REPORTS_DIR)/${stem}_before.tsv
if {[budget_summary $shares before $eco_tag $margin_max $margin_min] == 0} {
  puts "$eco_tag: every pin inside its window"
}

# Nets whose wires must go, beyond those of changed instances
set extra_nets {}

# Inputs over their maximum: a path delay bound on the pin, set so that the
# pin's setup slack equals the share's distance from its target. Every
# bound is first set to a probe value and the slacks read at once, since
# each new bound times the design again (40 bounds one at a time took over
# an hour).
set bounds {}
foreach share $shares {
  lassign $share pin group direction max min
  lassign [dict get $::budget_table $direction,$group] - - bmax bmin
  if {$direction ne "input" || $group in $left || $max eq "" || $max <= $bmax - $margin_max} {
    continue
  }
  lappend bounds [list $pin [expr {$bmax - $margin_max - $max}]]
}
set probe 10000
foreach bound $bounds {
  set_max_delay $probe -to [lindex $bound 0]
}
set values {}
foreach bound $bounds {
  lassign $bound pin distance
  lappend values [expr {$probe - [get_property $pin slack_max] + $distance}]
}
foreach bound $bounds value $values {
  set_max_delay $value -to [lindex $bound 0]
}
foreach bound $bounds {
  lassign $bound pin distance
  puts [format "%s: %s %.1f ps over its target, bound to setup slack %.1f ps" $eco_tag [get_full_name $pin] \
    [expr {-$distance}] [get_property $pin slack_max]]
}
set bounded [llength $bounds]
if {$bounded} {
  # The resizer estimates the nets that it changes from placement: from
  # the guides that the earlier steps' incremental routing left, it could
  # not build the tree of a cfg_ net (RSZ-0074). Every other net keeps
  # its extracted parasitics.
  estimate_parasitics -placement
  foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(SPEF_FILE)
  }
  eco_slack "with the input bounds"
  repair_timing -setup -setup_margin 0 -verbose
  eco_slack "after setup repair"
}

# Points of a path after a pin: list of {pin arrival}
proc budget_points_after {path pin} {
  set after {}
  set seen 0
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {$seen} {
      lappend after [list $point_pin [get_property $point arrival]]
    }
    if {$point_pin eq $pin} {
      set seen 1
    }
  }
  return $after
}

# Delay of each cell on a path after a pin, input to output: cell -> ps
proc budget_cell_delays {path pin} {
  set delays {}
  set previous ""
  foreach point [budget_points_after $path $pin] {
    lassign $point point_pin arrival
    if {$previous ne "" && [get_property $point_pin direction] eq "output"} {
      set cell [get_cells -of_objects $point_pin]
      dict set delays [get_full_name $cell] [expr {$arrival - $previous}]
    }
    set previous $arrival
  }
  return $delays
}

# The worst path through a pin at one corner and side
proc budget_path {pin side} {
  return [lindex [find_timing_paths -through $pin -path_delay $side -scene [expr {$side eq "max" ? "slow" : "fast"}] \
                    -group_path_count 1 -endpoint_path_count 1] 0]
}

# One-load chain cell: a buffer whose input and output nets each reach one load
proc budget_chain_buffer {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]] || ![string match hold* $name]} {
    return ""
  }
  foreach term {A Y} {
    set net [[$inst findITerm $term] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
      return ""
    }
  }
  return $inst
}

# Outputs over their maximum: hold buffers out
set removed 0
foreach share $shares {
  lassign $share pin group direction max min
  lassign [dict get $budget_table $direction,$group] - - bmax bmin
  if {$direction ne "output" || $group in $left || $max eq "" || $max <= $bmax - $margin_max} {
    continue
  }
  set need [expr {$max - ($bmax - $margin_max)}]
  set slow_delays [budget_cell_delays [budget_path $pin max] $pin]
  set fast_path [budget_path $pin min]
  set fast_delays [budget_cell_delays $fast_path $pin]
  set hold_fast [get_property $fast_path slack]
  set endpoint [get_property $fast_path endpoint]
  set hold_slow [get_property [lindex [find_timing_paths -to $endpoint -path_delay min -scene slow] 0] slack]
  set room_min [expr {$min - ($bmin + $margin_min)}]
  set gained 0
  # Largest delay at SS first
  set candidates {}
  dict for {cell delay} $slow_delays {
    if {[dict exists $fast_delays $cell] && [budget_chain_buffer $cell] ne ""} {
      lappend candidates [list $cell $delay [dict get $fast_delays $cell]]
    }
  }
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    if {$gained >= $need} {
      break
    }
    lassign $candidate cell slow fast
    if {$room_min - $fast < 0 || $hold_fast - $fast < $hold_floor || $hold_slow - $slow < $hold_floor} {
      puts [format "%s: %s stays behind %s, %.1f ps at FF against %.1f ps of minimum room and %.1f ps of hold" \
        $eco_tag $cell [get_full_name $pin] $fast $room_min $hold_fast]
      continue
    }
    set inst [budget_chain_buffer $cell]
    set load [lindex [lsearch -inline -all -not -exact [[[$inst findITerm Y] getNet] getITerms] [$inst findITerm Y]] 0]
    if {[llength [get_cells $cell]] != 1} {
      error "$eco_tag: $cell is not one instance"
    }
    remove_buffers [get_cells $cell]
    if {[[ord::get_db_block] findInst $cell] ne "NULL"} {
      error "$eco_tag: $cell was not removed"
    }
    lappend extra_nets [$load getNet]
    set gained [expr {$gained + $slow}]
    set room_min [expr {$room_min - $fast}]
    set hold_fast [expr {$hold_fast - $fast}]
    set hold_slow [expr {$hold_slow - $slow}]
    incr removed
    puts [format "%s: %s out behind %s, %.1f ps at SS, %.1f ps at FF" $eco_tag $cell [get_full_name $pin] $slow $fast]
  }
  if {$gained < $need} {
    puts [format "%s: %s still %.1f ps over its target" $eco_tag [get_full_name $pin] [expr {$need - $gained}]]
  }
}

# Pins under their minimum: a delay buffer
proc budget_delay_buffer {pin loads} {
  global delay_cell
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $delay_cell]
  set net [[lindex $loads 0] getNet]
  set name top_budget_delay_[incr ::budget_delay_count]
  set buffer [odb::dbInst_create $block $master $name]
  set inner [odb::dbNet_create $block ${name}_net]
  foreach load $loads {
    $load disconnect
    $load connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $net $inner]
}
set ::budget_delay_count 0
set delayed 0
foreach share $shares {
  lassign $share pin group direction max min
  lassign [dict get $budget_table $direction,$group] - - bmax bmin
  if {$group in $left || $min eq "" || $min >= $bmin + $margin_min} {
    continue
  }
  set db_pin [sta::sta_to_db_pin $pin]
  if {$direction eq "input"} {
    set loads [list $db_pin]
  } else {
    set loads [lsearch -inline -all -not -exact [[$db_pin getNet] getITerms] $db_pin]
  }
  set slow_room [expr {$bmax - $margin_max - $max}]
  if {$slow_room < 2 * $margin_max} {
    puts [format "%s: %s %.1f ps under its minimum target, but only %.1f ps under its maximum: left" \
      $eco_tag [get_full_name $pin] [expr {$bmin + $margin_min - $min}] $slow_room]
    continue
  }
  lappend extra_nets {*}[budget_delay_buffer $db_pin $loads]
  incr delayed
  puts [format "%s: %s %.1f ps under its minimum target takes a %s" $eco_tag [get_full_name $pin] \
    [expr {$bmin + $margin_min - $min}] $delay_cell]
}
puts "$eco_tag: $bounded inputs bounded, $removed hold buffers out, $delayed delay buffers in"

eco_legalize

# The changed nets for the route session
set nets {}
foreach net [concat [eco_nets_of [eco_changed_insts]] $extra_nets] {
  dict set nets $net 1
}
set nets [dict keys $nets]
eco_destroy_wires $nets
set stream [open $::env(BUDGET_NETS) w]
foreach net $nets {
  puts $stream [$net getName]
}
close $stream
puts "$eco_tag: [llength [eco_changed_insts]] cells new or changed, [llength $nets] nets listed in $::env(BUDGET_NETS)"
eco_slack "after the edits, on placement estimates for the changed nets"
set shares [budget_shares $partitions]
budget_write $shares $::env(REPORTS_DIR)/${stem}_edited.tsv
budget_summary $shares "after the edits" $eco_tag $margin_max $margin_min
write_db $::env(ECO_OUTPUT)
