# cpe_top back end: clock tree and repair

# Clock tree
# A trunk up the spine, a central driver and four equal partition branches,
# all placed by top_cts.tcl; the tree builder works below the spine root and
# on hclk alone. top_post_cts.tcl then pads the spine flops to
# TOP_PARTITION_LATENCY after the partition clock pins at the slow corner,
# on placement parasitics. On the 144.0 x 172.8 um partition core, whose
# views carried a mean flop arrival of 269.9 ps at SS, the partition's flops
# sat 278 to 338 ps after its pin flat and its RAM clock pins 250 to 268 ps,
# so the spine aimed at 290 ps routed, which kept the flat skew inside the
# partition's own. Routed, the spine came out 13 ps closer to the pins than
# the placement estimate, hence 300 then. The 148.4 x 178.2 um core's views
# carry 292.4 ps, 22.5 ps later, so both targets move by 22 ps: 322 here and
# 312 routed. With every chain ending beside its scan_out pin and the tree
# buffers' own flops split off (cpe_chain_final_7), the views carry
# 280.5 ps, 12 ps less, so 310 here. The ECO trims what remains with pads
# at the spine root (TOP_ECO_SPINE_OFFSET). The SDC
# is read again after the tree, so it is passed under a name that the flow
# does not clear between stages.
export TOP_SDC_FILE = $(SDC_FILE)
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                  -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L
export TOP_TRUNK_CELL = BUFx12f_ASAP7_75t_L
export TOP_TRUNK_STEP = 62
export TOP_CENTRE_CELL = BUFx16f_ASAP7_75t_L
export TOP_BRANCH_CELL = BUFx12f_ASAP7_75t_L
export TOP_PARTITION_LATENCY = 310
export TOP_CLOCK_PAD_CELL = BUFx2_ASAP7_75t_L
export TOP_CLOCK_PAD_DELAY = 21
export TOP_CLOCK_TARGET_QUANTILE = 1.0
export TOP_CLOCK_BALANCE_PASSES = 4

# Repair after the tree
# Nets from a partition pin to a port get BUFx12f repeaters at most 60 um
# apart (the scan outputs run about 300 um to the north end). The repair
# keeps every buffer, or it takes the repeaters out again.
export TOP_REPEATER_CELL = BUFx12f_ASAP7_75t_L
export TOP_REPEATER_STEP = 60
export SKIP_BUFFER_REMOVAL = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Hold at the partition pins
# The one allowance for hold at the boundary is the top's own reading error
# there. The minima lie that far below the measured shares, and every repair
# of the top keeps its budget checks that far past them, so the top repairs
# to the measured shares and the partition adds nothing for the boundary
# (Specification, Partition ports). 10 ps, the distance of the minima below
# the shares measured on cpe_top_final_13, until the first run's endpoint
# moves size it.
export TOP_BOUNDARY_HOLD_MARGIN = 10

# Slew repair keeps 20% below Liberty's limit: extracted, a few long spine
# nets into the partitions came out up to 23% slower than their global routes.
export SLEW_MARGIN = 20
