# Scratch script of run budget_direct_1 (runs/budget_step_1.rst), kept with its record;
# it is not part of the flow. Run as a flow 'run' script on the skew step's database
# (ECO_INPUT, SPEF_FILE, ECO_OUTPUT, BUDGET_SDC, PARTITION_LATENCY_TABLE), it plans
# the budget edits on the timing as read and makes them in the database alone:
# drivers upsized, repeaters on long nets, hold buffers out; then routes the
# changed nets.
# In the run, the router's DRC report went to the scratch folder; here it goes to REPORTS_DIR.
set eco_tag direct
set eco_input $::env(ECO_INPUT)
set eco_sdc $::env(TOP_SDC_FILE)
source $::env(FLOW_SCRIPTS)/eco_common.tcl
source $::env(FLOW_SCRIPTS)/top_budget_shares.tcl
set ::budget_table [budget_table $::env(BUDGET_SDC)]
set ::budget_latency [budget_latency_table $::env(PARTITION_LATENCY_TABLE)]
set partitions {u_chain0 u_chain1 u_chain2 u_chain3}
set margin_max 12
set margin_min 4
set hold_floor 15
set block [ord::get_db_block]
set shares [budget_shares $partitions]
budget_summary $shares before direct $margin_max $margin_min

proc loc {inst} {
  set b [$inst getBBox]
  return [list [expr {([$b xMin] + [$b xMax]) / 2}] [expr {([$b yMin] + [$b yMax]) / 2}]]
}
proc iterm_loc {it} {
  set b [$it getBBox]
  return [list [expr {([$b xMin] + [$b xMax]) / 2}] [expr {([$b yMin] + [$b yMax]) / 2}]]
}
proc dist {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set repeater [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set ::rep_count 0
set extra_nets {}
# A repeater between a net's driver and the given loads, at their midpoint
proc add_repeater {net loads at} {
  global block repeater
  set name direct_repeater_[incr ::rep_count]
  set buffer [odb::dbInst_create $block $repeater $name]
  set inner [odb::dbNet_create $block ${name}_net]
  foreach load $loads {
    $load disconnect
    $load connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  $buffer setLocation [lindex $at 0] [lindex $at 1]
  $buffer setPlacementStatus PLACED
  return $inner
}

# Plan first, on the timing as read; edit afterwards, with no timing query
# between edits.
set upsized {}
set pathnets {}
foreach share $shares {
  lassign $share pin group direction max min
  lassign [dict get $::budget_table $direction,$group] - - bmax bmin
  if {$direction ne "input" || $group eq "rx" || $max eq "" || $max <= $bmax - $margin_max} { continue }
  set path [lindex [find_timing_paths -through $pin -path_delay max -scene slow -group_path_count 1 -endpoint_path_count 1] 0]
  foreach point [get_property $path points] {
    set p [get_property $point pin]
    if {[get_property $p direction] ne "output" || [get_property $p is_port]} { continue }
    set it [sta::sta_to_db_pin $p]
    if {$it eq "NULL"} { continue }
    set inst [$it getInst]
    if {[[$inst getMaster] isBlock]} { continue }
    set master [[$inst getMaster] getName]
    if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(L|R|SL)$} $master]} {
      dict set upsized [$inst getName] BUFx6f_ASAP7_75t_SL
    }
    if {[regexp {^INVx[0-4]_ASAP7_75t_(L|R|SL)$} $master]} {
      dict set upsized [$inst getName] INVx5_ASAP7_75t_SL
    }
    if {[$it getNet] ne "NULL"} {
      dict set pathnets [[$it getNet] getName] [$inst getName]
    }
  }
}
set removals {}
foreach share $shares {
  lassign $share pin group direction max min
  lassign [dict get $::budget_table $direction,$group] - - bmax bmin
  if {$direction ne "output" || $max eq "" || $max <= $bmax - $margin_max} { continue }
  set need [expr {$max - ($bmax - $margin_max)}]
  set room [expr {$min - ($bmin + $margin_min)}]
  set sd {}; set fd {}
  # each search frees the path of the one before: read each at once
  foreach {side scene store} {max slow sd min fast fd} {
    set path [lindex [find_timing_paths -through $pin -path_delay $side -scene $scene -group_path_count 1 -endpoint_path_count 1] 0]
    if {$side eq "min"} { set hold_fast [get_property $path slack] }
    set prev ""
    foreach point [get_property $path points] {
      set p [get_property $point pin]; set a [get_property $point arrival]
      if {$prev ne "" && [get_property $p direction] eq "output" && [string match hold* [get_full_name [get_cells -of_objects $p]]]} {
        dict set $store [get_full_name [get_cells -of_objects $p]] [expr {$a - $prev}]
      }
      set prev $a
    }
  }
  set gained 0
  foreach cell [dict keys $sd] {
    if {$gained >= $need || ![dict exists $fd $cell] || [dict exists $removals $cell]} { continue }
    set f [dict get $fd $cell]
    if {$room - $f < 0 || $hold_fast - $f < $hold_floor} { continue }
    dict set removals $cell 1
    set gained [expr {$gained + [dict get $sd $cell]}]
    set room [expr {$room - $f}]; set hold_fast [expr {$hold_fast - $f}]
  }
  puts [format "direct: %s need %.1f, planned %.1f" [get_full_name $pin] $need $gained]
}
puts "direct: [dict size $upsized] drivers to upsize, [dict size $pathnets] path nets, [dict size $removals] hold buffers to remove"

# Edits
dict for {name master} $upsized {
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
}
set removed 0
foreach cell [dict keys $removals] {
  set inst [$block findInst $cell]
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  if {[llength [$out getITerms]] != 2 || [llength [$in getITerms]] != 2} { puts "direct: $cell not a chain"; continue }
  foreach load [$out getITerms] {
    if {[$load getInst] ne $inst} { $load disconnect; $load connect $in }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
  lappend extra_nets $in
  incr removed
}
puts "direct: $removed hold buffers out"
dict for {netname driver} $pathnets {
  set net [$block findNet $netname]
  set it ""
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} { set it $candidate }
  }
  if {$it eq ""} { continue }
  set from [iterm_loc $it]
  for {set round 0} {$round < 4} {incr round} {
    set far {}
    set sumx 0; set sumy 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} { continue }
      if {[dist $from [iterm_loc $load]] > 60000} {
        lappend far $load
        lassign [iterm_loc $load] x y
        set sumx [expr {$sumx + $x}]; set sumy [expr {$sumy + $y}]
      }
    }
    if {![llength $far]} { break }
    set cx [expr {$sumx / [llength $far]}]; set cy [expr {$sumy / [llength $far]}]
    set at [list [expr {([lindex $from 0] + $cx) / 2}] [expr {([lindex $from 1] + $cy) / 2}]]
    set first $net
    set net [add_repeater $net $far $at]
    lappend extra_nets $first $net
    set from $at
    puts "direct: repeater $::rep_count on $netname for [llength $far] loads at $at"
  }
}

eco_legalize
set nets {}
foreach net [concat [eco_nets_of [eco_changed_insts]] $extra_nets] { dict set nets $net 1 }
set nets [dict keys $nets]
eco_destroy_wires $nets
puts "direct: [llength $nets] nets to route again"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/budget_direct_drc.rpt -droute_end_iter 64 -verbose 1
foreach net $nets {
  if {[$net getWire] eq "NULL"} { puts "direct: [$net getName] has no wires" }
}
eco_write $::env(ECO_OUTPUT)
