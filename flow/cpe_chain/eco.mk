# cpe_chain ECO on the routed database

# chain_eco.tcl
# Setup is repaired again on extracted parasitics 8 ps past zero, and the
# scan ports that stitching left without a buffer get one. Hold margins are
# derived in the Specification (Hold margins) from what the round's reroute
# moved the endpoints that its repair had brought to its margin: at most
# 5.4 ps at flops and 6.5 ps at RAM inputs in release 1.0's round (run
# hold_margins_1), and 8.4 ps at a RAM input whose clock the round had padded
# (clean_build_3). Hence 6 ps, and 9 ps at the RAM inputs, whose figures rest
# on the typical-only RAM model.
# A gate whose flops still end paths under 5 ps, and start none under
# 100 ps, is first clocked one pad later, unless its flops already arrive
# 30 ps after the mean. A RAM clock pin more than 35 ps ahead of the flops
# gets pads too, timed after each, until it is within 35 ps, so that routing
# does not take back what the tree's 30 ps RAM offset gave the flat skew
# (backend.mk); more than four pads for one RAM stops the round. A cap of 15 ps on the gates
# (run cpe_chain_eco_4) left one product gate unpadded and 6 ps short of
# setup.
export CHAIN_ECO_SETUP_MARGIN = 8
# Slew is repaired 30% below its limit first, capacitance 10%. The round
# routes every data wire again, and between two such routes of the same
# database a net's capacitance moved by up to 68% (one in a thousand nets
# over 8 fF by 50%, one in a hundred by 22%): u_load's wl_data_q[22] scan
# hop of 100 um, repaired to 10% below, read 240.7 ps at its SI pin in one
# route and 338.2 ps in the next (limit 320; runs clean_build_5 and 6).
export CHAIN_ECO_SLEW_MARGIN = 30
export CHAIN_ECO_CAP_MARGIN = 10
export CHAIN_ECO_HOLD_MARGIN = 6
export CHAIN_ECO_RAM_HOLD_MARGIN = 9
export CHAIN_ECO_PORT_BUFFER = BUFx4_ASAP7_75t_L
export CHAIN_ECO_SKEW_BELOW = 5
export CHAIN_ECO_SKEW_ROOM = 100
export CHAIN_ECO_SKEW_CAP = 30
export CHAIN_ECO_RAM_AHEAD_MAX = 35
export CHAIN_ECO_RAM_PADS = 4

# Final report
# The flow's static drop analysis is left out, as at the top. With its own
# supply sources and default activity it read 7.13% on VDD for release 1.0's
# partition (218 mW), against sign-off's 0.76% from the top's bumps and the
# bench's workload.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# Threshold-voltage swaps after the ECO
# Swaps on the worst setup path at SS while it reads under 3 ps on the ECO's
# own extraction, which sign-off read to within 0.1 ps in clean_build_8. A
# swap may not take hold at any corner below the lower of its value before
# and 3 ps, half the ECO's hold margin.
export CHAIN_VT_SETUP_GOAL = 3
export CHAIN_VT_HOLD_FLOOR = 3
