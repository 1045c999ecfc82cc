Clean build 13: release 1.1 from an empty build folder, every check passing
============================================================================

A fresh clone of main at commit 2e54d45, its build folder linked to an
empty folder, was started at 14:22 UTC on ``make -C flow chain-final``,
``make -C flow chain-abstract-final`` and the top up to its VT step
(``5_9_vt.odb``). At 15:10, while the partition was in detailed routing,
the clone moved to commit c5dcf33, which changes only the top's budget
step and its share reading (``top_eco_budget.tcl``,
``top_budget_shares.tcl``) and run records, none of them an input of a
stage built before the budget step. ``make signoff`` ran from 17:16 to
19:41 UTC and ended with status 0. The partition's back end ran on twelve
threads, the top's on eight.

Times from the empty folder: the partition to its final layout 62 minutes,
its views 4, the top to its VT step 109, and ``make signoff`` 145.

The layouts
-----------

The partition's final layout and views and the top's VT step equal run
clean_build_11's (the same VT trim table, the same Liberty views). The
budget step made the edits of scratch run budget_step_3a (record
``runs/budget_step_3.rst``): the structure pass took 155 hold buffers out,
30 of them on ``rx_`` port paths, and routed 307 nets; the clock pass
dropped the balance pads of ``clknet_leaf_104`` and ``clknet_leaf_102``,
gave launching registers their SL twin, and routed 32 nets. The VT trim on
the step's extraction:

.. code-block:: text

   top_eco_budget: before the structure pass rx input     max   722.9 ps (budget 723), min    12.4 ps (budget -2)
   top_eco_budget: before the clock pass rx input     max   708.6 ps (budget 723), min    12.4 ps (budget -2)
   top_eco_vt: slow as written, setup WNS 3.1 ps, hold WNS 38.0 ps
   top_eco_vt: fast as written, setup WNS 149.9 ps, hold WNS 18.8 ps

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS cpe_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures (cpe_chain): cell_area_um2=9960.2 power_mw=55.369 setup_slack_ns=0.001882 hold_slack_ns=0.006291
   SIGNOFF PASS cpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures (cpe_top): cell_area_um2=4794.7 power_mw=231.75 setup_slack_ns=0.003111 hold_slack_ns=0.018847
   make signoff status 0

The project checks
------------------

Every check passed and every check failed on its broken input. Flat timing
of both levels: setup +1.9 ps at SS (``u_chain2``'s ``re_im[29]``), hold
+14.2 ps at SS and +6.3 ps at FF, in both modes; flat clock insertion
573.0 ps at SS and 346.1 ps at FF, skew 88.5 ps and 52.8 ps; SLVT 19.06%
of cells flat (top 21.27%, partition 18.76%); hold buffers 5.85% of cell
area flat (top 8.95%, partition 5.48%); static drop within 3% on every rail
(worst 2.40%, VDD at ``u_chain1``). The views read back against sign-off
(setup +3.111 ps at SS, hold +18.847 ps at FF, as at sign-off).

make rebudget, the worst share of each group over the four instances (flat,
ps; the same in both modes but for the period in ``rx_`` and ``scan_``):

.. code-block:: text

   group          max at SS (budget)   min at FF (budget)
   rx input       708.7 (723)          12.0 (-2)
   cfg input      349.8 (356)          51.2 (33)
   ph input       314.7 (328)          60.2 (49)
   wl input       197.7 (265)          33.4 (29)
   cr input       226.8 (250)          51.1 (35)
   reset input    495.4 (512)         182.7 (171)
   corr output     28.8 (37)             2.4 (-6)
   part output     32.1 (40)             2.9 (-2)
   wl output       39.7 (55)            21.2 (17)
   cr output       88.3 (96)             7.6 (1)
   st output       61.7 (65)            33.1 (19)

   rebudget: every measured share within its budget

The least room is 3.3 ps on the ``st_`` output of ``u_chain1`` and 6.2 ps
on the ``cfg_`` inputs of ``u_chain2``.

.. figure:: clean_build_13_cpe_top.png
   :width: 50%

   cpe_top of clean_build_13, final layout (the flow's picture).
