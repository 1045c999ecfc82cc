# cpe_top power grid (PDN_TCL)
#
# The spine gets M1 and M2 rails and M5 and M6 straps like the partition.
# M7 straps land on the partitions' M6 supply pins, and an M8 and M9 mesh
# spans the die for the bumps.

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 and M8 density
# The partitions draw about 55 mW each through the top's grid, and most of
# the drop is in M8. M7 every 5.4 um lands on the partitions' M6 pins, and
# M8 every 7.2 um puts several straps under every bump. M8 and M9 straps
# are 1.9 um wide, under the deck's 2 um maximum, and stand at least 1 um
# apart, the deck's spacing for edges over 1 um long.
# The core grid's M7 straps stop in the margins around the partitions. At
# an M8 offset of 4.0 um the VDD M8 strap along the north partitions' north
# edge overlapped those stubs by 19 nm, and pdngen still put a V7 array there,
# 13 nm of it off the strap: V7.AUX.1 at sign-off (cpe_top final 9), and 56
# such arrays in the grid. At 4.6 um the strap overlaps the stubs by 0.62 um.
# Counted after pdngen on final 12's floorplan, no V7 or V8 cut stood off
# its straps at offsets of 4.3, 4.5, 4.6 and 4.7 um (56 at 4.0, 8 at 3.4);
# from 4.5 on, the VSS strap at the die's north edge is cut to 0.47 um.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.9 -spacing 1.2 -pitch 7.2 -offset 4.6

# M9 under the bumps
# Each rail has a bump every 40 um, VDD and VSS 20 um apart in x. One M9
# strap of the rail runs under every bump column, so each bump lands on its
# strap over the width of its pad.
add_pdn_stripe -grid core -layer M9 -width 1.9 -spacing 18.1 -pitch 40.0 -offset 14.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 and V8 arrays break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their supply pins are M6 straps. The top's M7 straps cross them and land
# on them with V6.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells cpe_chain -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}
