# cpe_top budget step (top_eco_budget.tcl), after the skew step
#
# Margins to the partition budgets (constraints/cpe_chain.sdc) that the
# step aims at, in its own reading of the shares through the views
# (top_budget_shares.tcl). On the layout of clean_build_10 that reading
# stood 0.6 to 11.8 ps under make rebudget's flat reading of the maxima
# (st_ 11.8, part_ 8.6, cfg_ 8.2, cr_ inputs 4.7 ps at worst), the flat
# figure taking the partition's own wire from its pin to its pin buffer,
# and under or within 0.6 ps of it on every minimum. It read the cr_
# outputs up to 82.9 ps under the flat figure (mean 22.3 ps), which no
# margin here covers; those pins meet their budget flat with 7.4 ps to
# spare and the step leaves them as they are. The mean clock
# arrival at each partition's registers came within 0.5 ps of the flat
# one at both corners. The maximum margin covers the worst difference; the
# minimum margin stands for the rerouted nets alone.
export TOP_BUDGET_MARGIN_MAX = 12
export TOP_BUDGET_MARGIN_MIN = 4
# Hold slack that a capturing flop keeps at each corner when a hold buffer
# behind a partition output goes, as in the VT step (top_eco_vt.tcl)
export TOP_BUDGET_HOLD_FLOOR = 15
# Delay buffer in front of a pin under its minimum
export TOP_BUDGET_DELAY_CELL = BUFx2_ASAP7_75t_R
# Groups read but left as they are. An rx_ pin's path starts at a top input
# port, whose input delay the top SDC counts from the register nearest the
# mean clock arrival of the level that reads it: the top's reading stood
# 13.3 ps over the flat one (735.9 against 722.6 ps), a difference of
# reference and not of path, and the flat share meets its budget.
export TOP_BUDGET_LEFT = rx
