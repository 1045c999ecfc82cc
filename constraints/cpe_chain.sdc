# cpe_chain partition constraints (ps, fF)

# Mode comes from SIGNOFF_MODE (func or shift). Without it we are inside the
# implementation flow, which times the func clocks with scan_en left free so
# that repair also sees the shift paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "cpe_chain.sdc: unknown mode $mode"
}

# clk
set clk_period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# OCV
# The abstract is written without derates and without a driving cell,
# because the top derates the partition's view itself and its own buffers
# drive the partition pins.
set abstract [expr {[info exists ::env(ABSTRACT_VIEW)] && $::env(ABSTRACT_VIEW)}]
if {!$abstract} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay

  # The fakeram Liberty views are typical only, so the RAMs get a 10% derate
  # to stand in for the missing slow and fast corners.
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
}

# Test mode
# scan_en also drives the test enable of every clock gate.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} else {
  # In the flow scan_en is left free, so that hold repair also sees the
  # shift paths. It is static in func and switches at 100 MHz in shift, so
  # its paths to the SE pins are bounded at 2 ns rather than one func cycle.
  set_max_delay 2000 -from [get_ports scan_en]
}

# Port electricals
set_load 5 [all_outputs]
if {!$abstract} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Port budgets
# Every partition pin is registered right at the pin. Each figure is the
# outside share of the period at one pin group, the same in all four
# placements: the worst of the four instances in flat timing of both levels
# on sign-off's extraction (cpe_top_final_13 with cpe_chain_final_7, read by
# scripts/rebudget.tcl), with 15 ps added to the maxima at SS and 10 ps taken
# off the minima at FF (specification, Partition ports). In the flow, with
# scan_en free, the func figures stand and shift paths see the func period.
# The scan inputs arrive half a period late from the lockup latches (527 ps
# at FF in func), but their minimum stays at 250 ps, the lowest of the
# maxima, because sign-off's port entries need one range that every group
# narrows. That is still far more than hold at those pins needs.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set shift [expr {$mode eq "shift"}]

#         pins                                      func max   min shift max   min
set input_budgets {
  rx        {rx_data[*] rx_valid}                       723    -2      3073    -2
  cfg       {cfg_*}                                     356    33       356    33
  ph        {ph_*}                                      328    49       328    49
  wl        {wl_valid wl_addr[*] wl_data[*]}            265    29       265    29
  cr        {cr_req_*}                                  250    35       250    35
  scan      {scan_en scan_in[*]}                        677   250      5177   250
  reset     {rst_n}                                     512   171       512   171
}
set output_budgets {
  corr      {corr_*}                                     37    -6        37    -6
  part      {part_*}                                     40    -2        40    -2
  wl        {wl_chan_free wl_weight_free}                55    17        55    17
  cr        {cr_rsp_* cr_swept}                          96     1        96     1
  st        {st_drop}                                    65    19        65    19
  scan      {scan_out[*]}                               705     2      3205     2
}

foreach {group pins func_max func_min shift_max shift_min} $input_budgets {
  set ports [get_ports $pins]
  set_input_delay -max [expr {$shift ? $shift_max : $func_max}] {*}$outside $ports
  set_input_delay -min [expr {$shift ? $shift_min : $func_min}] {*}$outside $ports
}
foreach {group pins func_max func_min shift_max shift_min} $output_budgets {
  set ports [get_ports $pins]
  set_output_delay -max [expr {$shift ? $shift_max : $func_max}] {*}$outside $ports
  set_output_delay -min [expr {$shift ? $shift_min : $func_min}] {*}$outside $ports
}
