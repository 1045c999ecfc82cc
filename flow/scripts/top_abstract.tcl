# cpe_top abstract: the LEF and the Liberty view of one corner (CORNER_NAME),
# for the level above
#
# As for the partition, only that corner's libraries are loaded, every corner
# reads the final parasitics (ASAP7 has one set of extraction rules), and the
# tree is marked as built, so that the arcs carry the top's own clock
# latency. The SDC gives every input a driving cell; set_drive 0 takes it off
# again, since write_timing_model would count it into every arc.

set view_corner $::env(CORNER_NAME)
set ::env(CORNERS) $view_corner
# This view is timed on the partition's own views, whichever the flow read
# (views or budget models). The typical list carries the flow's slow one
# (ADDITIONAL_LIBS), and the typical view stands beside it.
set ::env(TYP_LIB_FILES) [string map {cpe_chain_budget_slow.lib cpe_chain_typ.lib cpe_chain_slow.lib cpe_chain_typ.lib} \
  $::env(TYP_LIB_FILES)]
foreach list {SLOW_LIB_FILES FAST_LIB_FILES} {
  set ::env($list) [string map {cpe_chain_budget_ cpe_chain_} $::env($list)]
}
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
read_spef [file rootname $::env(ODB_FILE)].spef

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_drive 0 [all_inputs]
set_propagated_clock [all_clocks]
puts [format "top_abstract: %s, mean clock arrival at the clk flops %.1f ps" $view_corner [mean_clock_arrival clk]]

write_timing_model -library_name cpe_top_$view_corner -cell_name cpe_top $::env(OUTPUT_DIR)/cpe_top_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_DIR)/cpe_top.lef
}
