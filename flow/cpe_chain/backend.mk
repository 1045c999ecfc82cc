# cpe_chain back end: clock tree, repair and ECO

# Clock tree
# A root buffer at the clock pin, every clock gate driving its own flops,
# the tree builder on the root net alone, then pads that bring every gate,
# the ungated flops and the RAMs to their targets (chain_cts.tcl,
# chain_post_cts.tcl). The SDC is read again after the tree, so it is
# passed under a name that the flow does not clear between stages.
export CHAIN_SDC_FILE = $(SDC_FILE)
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/chain_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/chain_post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                  -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L
export CHAIN_CLOCK_ROOT_CELL = BUFx10_ASAP7_75t_L
export CHAIN_GATE_CELL = ICGx5_ASAP7_75t_L
export CHAIN_GATE_DIRECT_SINKS = 24
export CHAIN_GATE_SPAN = 30
export CHAIN_CLOCK_TARGET_QUANTILE = 1.0
export CHAIN_CLOCK_PAD_CELL = BUFx2_ASAP7_75t_L
export CHAIN_CLOCK_PAD_DELAY = 25
export CHAIN_CLOCK_TRIM_CELL = BUFx12f_ASAP7_75t_L
export CHAIN_CLOCK_BALANCE_PASSES = 6

# Useful skew: one pad for a gate whose flops end paths under 10 ps of
# setup slack and start none under 150 ps
export CHAIN_CLOCK_SKEW_BELOW = 10
export CHAIN_CLOCK_SKEW_ROOM = 150

# RAM clock pins, about 30 ps ahead of the flops at the slow corner
# The advance is there for the RAMs' 50 ps input hold, which binds at FF, and
# at FF the advance is much smaller. On cpe_chain_final_7 (40 ps) the pins ran ahead of
# the flops by 30 to 43 ps at SS but by 5 to 33 ps at FF, the worst RAM
# input hold at FF was 6.4 ps (u_ram_cov, two hold buffers on each input),
# and the read paths kept 660 ps of setup slack at SS. The 10 ps taken off
# comes out of the flat clock skew at SS, whose early end these pins set,
# and hold repair pays for it with a third buffer on the u_ram_cov inputs.
# In final 7 the outer RAMs gained 12 to 21 ps of advance between the tree and
# the ECO, which pads only those over CHAIN_ECO_RAM_AHEAD_MAX.
export CHAIN_RAM_CLOCK_CELL = BUFx16f_ASAP7_75t_L
export CHAIN_RAM_CLOCK_OFFSET = 30

# Repair after the tree
# Hold is repaired 10 ps past zero at both corners: about 6 ps that flat
# timing loses inside the partition, and the rest for the difference
# between the flow's parasitics and the extracted ones.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
