# Outside shares of the partition pins on a routed cpe_top database
#
# Reads ODB_FILE with its extraction (SPEF_FILE) and the SDC, and writes
# every pin's shares at SS and FF beside the budgets of BUDGET_SDC to
# BUDGET_TABLE (top_budget_shares.tcl), with the worst of each group in the
# log. The reading is the flow's, through the partitions' views; make
# rebudget's flat reading of sign-off's extraction is the one that counts.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(SPEF_FILE)
}
source $::env(FLOW_SCRIPTS)/top_budget_shares.tcl
set ::budget_table [budget_table $::env(BUDGET_SDC)]
set ::budget_latency [budget_latency_table $::env(PARTITION_LATENCY_TABLE)]
set shares [budget_shares {u_chain0 u_chain1 u_chain2 u_chain3}]
budget_write $shares $::env(BUDGET_TABLE)
budget_summary $shares final top_budget_report 0 0
puts "top_budget_report: table in $::env(BUDGET_TABLE)"
