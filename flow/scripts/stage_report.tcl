# Timing, clock and hold-buffer figures of a database after the tree, for
# either level
#
# REPORT_LEVEL is chain or top: it picks the level's SDC (CHAIN_SDC_FILE or
# TOP_SDC_FILE) and clock report (LEVEL_clock_report.tcl). ODB_FILE is the
# database. Parasitics come from SPEF_FILE when it is given
# (one file serves both corners, as ASAP7 has one set of rules), else from
# the global routes when the database has them, else from placement.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
set level $::env(REPORT_LEVEL)
if {$level ni {chain top}} {
  error "stage_report: unknown REPORT_LEVEL $level"
}
read_sdc $::env([string toupper $level]_SDC_FILE)
if {[info exists ::env(SPEF_FILE)]} {
  foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(SPEF_FILE)
  }
  set source "extracted"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set source "global routes"
} else {
  estimate_parasitics -placement
  set source "placement"
}
source $::env(FLOW_SCRIPTS)/${level}_clock_report.tcl
if {[info exists ::env(ENDPOINT_TABLE)]} {
  source $::env(FLOW_SCRIPTS)/endpoint_table.tcl
  endpoint_table $::env(ENDPOINT_TABLE)
}

# Slack per corner
foreach corner [sta::scenes] {
  puts [format "${level}_report: %-4s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %6.1f ps  TNS %8.1f ps (%s)" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $corner min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]] $source]
}
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {fanout slew cap} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1

# Clock
${level}_clock_report
report_clock_skew -setup
report_clock_skew -hold

# Cells, hold buffers and Vt mix
set cells 0
set area 0.0
set hold_cells 0
set hold_area 0.0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "${level}_report: %d cells, %.1f um2; %d hold buffers, %.1f um2 (%.1f%%); SLVT %.1f%% of cells" \
  $cells $area $hold_cells $hold_area [expr {100.0 * $hold_area / $area}] [expr {100.0 * $slvt / $cells}]]
