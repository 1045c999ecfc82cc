# cpe_chain ECO on the routed database

# chain_eco.tcl
# Setup and hold are repaired again on extracted parasitics, 8 ps
# past zero, and the scan ports that stitching left without a buffer get one.
# A gate whose flops still end paths under 5 ps, and start none under
# 100 ps, is first clocked one pad later, unless its flops already arrive
# 30 ps after the mean. A RAM clock pin more than 45 ps ahead of the flops
# gets a pad too. Both bounds keep the partition's part of the flat skew
# under 90 ps at SS. A cap of 15 ps (run cpe_chain_eco_4) left one product
# gate unpadded and 6 ps short of setup.
export CHAIN_ECO_SETUP_MARGIN = 8
# Slew and capacitance are repaired 10% below their limits first.
export CHAIN_ECO_SLEW_MARGIN = 10
export CHAIN_ECO_HOLD_MARGIN = 8
export CHAIN_ECO_PORT_BUFFER = BUFx4_ASAP7_75t_L
export CHAIN_ECO_SKEW_BELOW = 5
export CHAIN_ECO_SKEW_ROOM = 100
export CHAIN_ECO_SKEW_CAP = 30
export CHAIN_ECO_RAM_AHEAD_MAX = 45

# The top carries chain i from the scan_out pins of u_chain3, at the south
# end of its inner edge, to the scan_out ports at the north end of the spine
# (about 360 um), which the partition's own 400 ps output budget does not
# count. On the 148.4 x 178.2 um core the last flop of chain 1 lay 100 um from
# its pin, 605 ps from the clock pin at SS, and the top missed setup on
# scan_out[1] by 42 ps at global route. Stitching now ends every chain on the
# scan flop nearest its pin (scan_stitch.tcl), and the ECO's setup repair
# still works on the scan outputs against 780 ps of outside delay; the SDC's
# own budget is read again before the database is written.
export CHAIN_ECO_SCAN_OUT_DELAY = 780
