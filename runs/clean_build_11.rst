Clean build 11: make signoff of the budget step from an empty build folder
===========================================================================

A fresh clone of main at commit 3d27121, its build folder linked to an
empty folder, was started at 03:49 UTC on ``make -C flow chain-final``,
``make -C flow chain-abstract-final`` and the top up to its VT step
(``5_9_vt.odb``). The clone then moved to commit 6541d35, which adds the
top's budget step after the skew step and changes no input of the stages
already built, and ``make signoff`` ran from 07:22 to 10:08 UTC, ending
with status 2. The partition's back end ran on twelve threads, the top's on
eight. Run clean_build_12 is a ``make signoff`` of the same commit in
clean_build_10's build folder (record ``runs/clean_build_12.rst``).

Times from the empty folder: the partition to its final layout 78 minutes,
its views 4, the top to its VT step 130, and ``make signoff`` (the top's
skew and budget steps and final stages, both sign-offs, the project checks,
the views and make rebudget) 166 minutes.

Result
------

Every verdict, figure and check line of the log equals clean_build_12's;
only the order in which the parallel checks ended differs. The budget
step's passes made the same edits (structure pass: 62 cells resized or
swapped, 125 hold buffers out, 61 repeaters, 277 nets routed again; clock
pass: pads off ``clknet_leaf_104`` and ``clknet_leaf_102``, six launching
registers to SL, 35 nets routed again).

.. code-block:: text

   top_eco_vt: slow as written, setup WNS 3.1 ps, hold WNS 38.8 ps
   top_eco_vt: fast as written, setup WNS 143.3 ps, hold WNS 18.9 ps
   SIGNOFF PASS cpe_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures (cpe_chain): cell_area_um2=9960.2 power_mw=55.369 setup_slack_ns=0.001882 hold_slack_ns=0.006291
   SIGNOFF PASS cpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures (cpe_top): cell_area_um2=4796.9 power_mw=231.76 setup_slack_ns=0.003111 hold_slack_ns=0.018934
   views_readback: cpe_top func SS setup worst slack 3.111 ps from the views, 3.111 ps at sign-off, +0.000 ps
   views_readback: cpe_top func FF hold worst slack 18.934 ps from the views, 18.934 ps at sign-off, +0.000 ps
   rebudget: FAIL rx input func max: 723.2 ps at u_chain0/hold20886/A against a budget of 723 ps (0.2 ps over)
   rebudget: FAIL rx input shift max: 3073.2 ps at u_chain0/hold20886/A against a budget of 3073 ps (0.2 ps over)
   make signoff status 2

Every other project check passed, and every check failed on its broken
input. The layout of commit 6541d35 therefore builds from an empty folder
to the same result, and misses the same budget by 0.2 ps.
