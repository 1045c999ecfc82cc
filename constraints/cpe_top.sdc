# cpe_top constraints (ps, fF)

# Mode comes from SIGNOFF_MODE (func or shift). Without it we are inside the
# implementation flow, which times the func clocks with scan_en and
# test_mode left free so that repair also sees the shift paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "cpe_top.sdc: unknown mode $mode"
}

# clk
set clk_period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# hclk
set hclk_period [expr {$mode eq "shift" ? 10000 : 2000}]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# OCV
set ocv_early 0.95
set ocv_late 1.05
set_timing_derate -early $ocv_early -cell_delay
set_timing_derate -late $ocv_late -cell_delay
set_timing_derate -early $ocv_early -net_delay
set_timing_derate -late $ocv_late -net_delay

# Test mode
# test_mode bypasses the rst_n synchroniser, and scan_en also drives the
# test enable of every clock gate.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  # In the flow scan_en is left free, so that hold repair also sees the
  # shift paths. It is static in func and switches at 100 MHz in shift, so
  # its paths to the SE pins are bounded at 2 ns rather than one func cycle.
  set_max_delay 2000 -from [get_ports scan_en] \
    -comment "scan_en is static in func and switches at 100 MHz in shift"
}

# Port electricals
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Port budgets
source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_hclk [at_mean_arrival hclk]

set rx_inputs [get_ports {rx*_data[*] rx*_valid}]
set cmb_outputs [get_ports cmb_*]
set host_inputs [get_ports {wl_valid wl_chain[*] wl_addr[*] wl_data[*] cr_req_valid cr_req_chain[*] cr_req_prb[*]}]
set host_outputs [get_ports {wl_ready cr_req_ready cr_rsp_*}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set other_clk_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set other_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set other_hclk_inputs [get_ports {hresetn scan_in[8]}]
set other_hclk_outputs [get_ports scan_out[8]]
set test_inputs [get_ports {test_mode scan_en}]

# In shift every port has the specification's 3 ns.
set shift [expr {$mode eq "shift"}]
set_input_delay -max [expr {$shift ? 3000 : 650}] {*}$on_clk $rx_inputs
set_output_delay -max [expr {$shift ? 3000 : 450}] {*}$on_clk $cmb_outputs
set_input_delay -max [expr {$shift ? 3000 : 500}] {*}$on_clk $host_inputs
set_output_delay -max [expr {$shift ? 3000 : 500}] {*}$on_clk $host_outputs
set_input_delay -max [expr {$shift ? 3000 : 800}] {*}$on_hclk $ahb_inputs
set_output_delay -max [expr {$shift ? 3000 : 800}] {*}$on_hclk $ahb_outputs
set_input_delay -max [expr {$shift ? 3000 : 500}] {*}$on_clk $other_clk_inputs
set_output_delay -max [expr {$shift ? 3000 : 500}] {*}$on_clk $other_clk_outputs
set_input_delay -max [expr {$shift ? 3000 : 500}] {*}$on_hclk $other_hclk_inputs
set_output_delay -max [expr {$shift ? 3000 : 500}] {*}$on_hclk $other_hclk_outputs

# scan_en and test_mode reach registers of both clocks.
set_input_delay -max [expr {$shift ? 3000 : 500}] {*}$on_clk $test_inputs
set_input_delay -max [expr {$shift ? 3000 : 500}] {*}$on_hclk $test_inputs -add_delay

# rst_n
# In func its only timing is the 1 ns bound below, which leaves clock
# latency out, so its budget counts from the ideal edge. Counted from the
# mean arrival, the tree's latency would come out of that bound. In shift it
# is an ordinary input and counts from the mean arrival like the others.
# In the flow both count from the mean arrival as in shift, so that repair
# also closes the shift mode's hold into the synchroniser's first stage.
# (A second input delay with a reference pin would take over the maximum of
# the first.)
if {$mode eq "func"} {
  set_input_delay -max 500 -clock clk [get_ports rst_n]
  set_input_delay -min 0 -clock clk [get_ports rst_n]
} else {
  set_input_delay -max [expr {$shift ? 3000 : 500}] {*}$on_clk [get_ports rst_n]
  set_input_delay -min 0 {*}$on_clk [get_ports rst_n]
}

# Minimum delays
set_input_delay -min 0 {*}$on_clk [concat $rx_inputs $host_inputs $other_clk_inputs $test_inputs]
set_input_delay -min 0 {*}$on_hclk [concat $ahb_inputs $other_hclk_inputs]
set_input_delay -min 0 {*}$on_hclk $test_inputs -add_delay
set_output_delay -min 0 {*}$on_clk [concat $cmb_outputs $host_outputs $other_clk_outputs]
set_output_delay -min 0 {*}$on_hclk [concat $ahb_outputs $other_hclk_outputs]

# Crossings between clk and hclk
# Every crossing goes through a synchroniser or a handshake held stable for
# several cycles, so it is bounded at 1 ns for skew between the bits rather
# than timed as a single-cycle path. Hold is not checked across it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] \
  -comment "clk to hclk crossings go through synchronisers or held handshakes"
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] \
  -comment "hclk to clk crossings go through synchronisers or held handshakes"
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk] \
  -comment "no hold check across a synchronised crossing"
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk] \
  -comment "no hold check across a synchronised crossing"

# rst_n
# rst_n is asserted asynchronously and released through the synchroniser,
# so it is bounded at 1 ns and has no hold check. In shift test_mode
# bypasses the synchroniser and rst_n is a plain input of the 100 MHz shift
# clock, timed for setup and hold within its 3 ns budget.
if {$mode eq "func"} {
  set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] \
    -comment "rst_n is released through the three-stage synchroniser"
  set_false_path -hold -from [get_ports rst_n] \
    -comment "rst_n is asserted asynchronously to the clock"
} elseif {$mode eq "flow"} {
  # In the flow the bound keeps the clock latency at both ends, and it is
  # 1.5 ns, since it also covers the shift paths through the bypass to every
  # reset register.
  set_max_delay 1500 -from [get_ports rst_n] \
    -comment "rst_n bound in the flow, func and shift paths together"
  # func's 500 ps into the synchroniser's first stage, counted from the
  # ideal edge as func counts it: a virtual clock launches rst_n at the
  # edge, and the path to that one pin is bounded at 1 ns without clock
  # latency. Left to sign-off, the flow's hold repair put six buffers for
  # the bypass's shift hold on the shared trunk and func missed by 24.6 ps
  # (run clean_build_6). The same path launched by clk is taken out of
  # setup only: under the 1.5 ns bound its slack is 1000 + (capture
  # latency - reference latency) - path - setup, under this one 500 - path
  # - setup, which is smaller whenever the two latencies differ by less
  # than 500 ps, so the check kept is always the tighter one. Timed on
  # clean_build_6's top, this reads the -24.6 ps that sign-off reads.
  set sync_first [get_pins {u_spine.u_reset.u_reset_sync.stage\[0\]$_DFF_P_/D}]
  create_clock -name rst_n_edge -period $clk_period
  set_input_delay -max 500 -clock rst_n_edge -add_delay [get_ports rst_n]
  set_false_path -setup -from [get_clocks clk] -through [get_ports rst_n] -to $sync_first \
    -comment "replaced by the tighter bound from rst_n_edge below"
  set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to $sync_first \
    -comment "func's 500 ps into the synchroniser, from the ideal edge"
}

# Partition budgets
# The flow reads a copy of this file in its results folder, so the budget
# procedures and the partition SDC come by path from the flow's settings,
# which give them only when the flow reads the budget models
# (TOP_PARTITION_MODEL = budget). The flow then holds the top to the
# partition budgets at the partition pins: the maxima in the slow scene, the
# minima in the fast one. Sign-off times the partitions' own views instead.
# Until the views exist the partitions are RTL, and there is nothing to hold.
#
# Hold repair at the partition pins keeps TOP_BOUNDARY_HOLD_MARGIN past each
# minimum, whatever margin the repair of the stage keeps elsewhere (the ECO
# sets ::budget_hold_margin to its own), so the minima are moved by the
# difference.
if {$mode eq "flow" && [info exists ::env(TOP_BUDGETS_TCL)]
    && ![get_property [get_cells u_chain0] is_hierarchical]} {
  source $::env(TOP_BUDGETS_TCL)
  set repair_margin $::env(TOP_BOUNDARY_HOLD_MARGIN)
  if {[info exists ::budget_hold_margin]} {
    set repair_margin $::budget_hold_margin
  } elseif {[info exists ::env(HOLD_SLACK_MARGIN)]} {
    set repair_margin $::env(HOLD_SLACK_MARGIN)
  }
  partition_budgets flow {u_chain0 u_chain1 u_chain2 u_chain3} $::env(PARTITION_SDC) \
    $::env(PARTITION_LATENCY_TABLE) $ocv_early $ocv_late {slow slow} {fast fast} \
    [expr {$repair_margin - $::env(TOP_BOUNDARY_HOLD_MARGIN)}]
}
