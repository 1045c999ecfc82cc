# cpe_top ECO on the routed database, final report and GDS

# ECO on the routed database (top_eco.tcl)
# Sign-off's extraction read the ECO's worst input path (cr_req_valid into
# the readback fanout) 9 ps slower than the flow's (cpe_top pass 4), hence
# a setup margin; the repair then reached +9.6 and +11.8 ps on a CORDIC path
# that the rerouted round read at -7.9 ps (final 5), so the margin is 20 ps.
# Six BUFx2 drivers of 180 um nets into partition
# pins came out of the rerouted round at up to 355 ps of slew against 320,
# hence 20% of margin on slew and capacitance.
# Spine flops after the partition pins at SS, routed: see TOP_PARTITION_LATENCY
# in backend.mk. On the 148.4 x 178.2 um partition the routed top put them
# 339.4 ps after the pins (cpe_top final 8). A target of 340 was kept for
# scan_out[1], whose partition arc was 587 ps, while its chain ended 100 um
# from its pin; with the spine 347.3 ps after the pins (final 12) the flat
# clock of both levels read 100.5 ps of skew at SS, the spine's flops
# arriving 30 ps after the partitions' (565.9 against 535.8 ps mean), and
# flat timing missed at SS. In that layout the partitions' flops stood
# 317 ps after their pins flat, 25 ps after the 292.4 ps of their views
# (the views carry no derate). Every partition chain now ends beside its
# pin, and the views of cpe_chain_final_7 carry 280.5 ps, so the target is
# 306: the spine's flops land with the partitions'.
export TOP_ECO_SPINE_OFFSET = 306
export TOP_ECO_SETUP_MARGIN = 20
export TOP_ECO_SLEW_MARGIN = 20
# Hold: a view's clock-to-output comes from the partition's late clock (the
# flop's clock 191.6 ps late and 166.7 ps early at FF, the partition alone),
# and the clock pin's slew differs in place, so hold across the boundary read
# on the views is optimistic: by 10 ps at FF in final 5, and by 14 ps in
# clean_build_4, where sign-off timed a part_ output of u_chain1 into
# u_combiner at +13.4 ps on the views and flat timing at -0.6 ps (Integration
# notes, Deliverables). The margin is 30 ps. On the budget models, which
# carry no input checks, it stands only for the round's reroute moves, 15 ps
# until the top's own moves are recorded.
ifeq ($(TOP_PARTITION_MODEL),budget)
export TOP_ECO_HOLD_MARGIN = 15
else
export TOP_ECO_HOLD_MARGIN = 30
endif
# Useful skew: pads on a spine flop that ends paths under 5 ps of setup
# slack, at most three (a BUFx2 pad is about 20 ps at SS), leaving 25 ps
# less one pad on the paths that it starts
export TOP_ECO_SKEW_BELOW = 5
export TOP_ECO_SKEW_ROOM = 25
export TOP_ECO_SKEW_PADS = 3
export TOP_ECO_PORT_BUFFER = BUFx4_ASAP7_75t_L
# An input's buffer more than this from its pin goes back beside it
export TOP_ECO_PORT_REACH = 20

# Threshold-voltage step (top_eco_vt.tcl): drivers within 5% of the slow
# Liberty's 320 ps of slew take the SL flavour
export TOP_ECO_VT_SLEW_LIMIT = 320
export TOP_ECO_VT_SLEW_MARGIN = 5

# Final report and GDS
# The flow's static drop analysis is left out. It takes its own supply
# sources and activity, and read 4.61% on VDD for release 1.0's top, which
# is not this block's drop. The drop figure is sign-off's ir check, from the
# bumps and the bench's workload (1.58%).
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
# The merge takes the routed partition's GDS.
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/cpe_chain/results/asap7/cpe_chain/base/6_final.gds
