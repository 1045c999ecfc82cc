# Partition clock latency of one corner (CORNER_NAME) against the clock pin's slew
#
# The mean early and late clock arrival at the partition's registers, RAMs
# left out as in the budget measurement, without derates, for a range of
# slews at the clock pin. The top's budget constraints interpolate it at the
# slew that the top delivers. Before the clock tree every figure is zero.

set view_corner $::env(CORNER_NAME)
set ::env(CORNERS) $view_corner
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
set spef [file rootname $::env(ODB_FILE)].spef
set ::env(ABSTRACT_VIEW) 1
if {[file exists $spef]} {
  read_spef $spef
  set ::clock_tree_built 1
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
read_sdc $::env(CHAIN_SDC_FILE)
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

set table [open $::env(LATENCY_TABLE) w]
puts $table "corner\tslew_ps\tearly_ps\tlate_ps\tregisters"
foreach slew {0 10 20 30 40 50 60 80 100} {
  set_input_transition $slew [get_ports clk]
  set early 0.0
  set late 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "chain_clock_latency: no register on clk"
  }
  puts $table [format "%s\t%d\t%.3f\t%.3f\t%d" $view_corner $slew [expr {$early / $count}] [expr {$late / $count}] $count]
}
close $table
puts "chain_clock_latency: $view_corner table in $::env(LATENCY_TABLE)"
