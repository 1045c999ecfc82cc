Clean build 14: commit b8c160e from an empty build folder, stopped in the top's VT step
=======================================================================================

A fresh clone of main at commit b8c160e (release 1.1's design and flow with
the ``resets`` case ``rst-coast-first``), its build folder linked to an
empty folder, ran ``make signoff`` from 04:02 UTC. It was stopped by hand
at 09:32 UTC in the top's VT step (``top_eco_vt.tcl``), because the steps
left (VT, skew and budget steps, the top's sign-off, the checks, the views
and make rebudget; 145 minutes in run clean_build_13) could not end in the
time left to the session. The top has no verdict from this run.

Times: the partition to its final layout 126 minutes (twelve threads), the
top from the end of the partition to the start of its VT step 201 minutes
(eight threads, beside the partition's sign-off).

The partition's sign-off, beside the top's flow, ended at 06:39 UTC:

.. code-block:: text

   SIGNOFF PASS cpe_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  gatesim      14 of 14 items passed, 1373 s
   PASS  mutants      2 of 2 items passed, 1462 s
   figures: ... cell_area_um2=9960.2 ... power_mw=55.369 period_ns=1 setup_slack_ns=0.001882 hold_slack_ns=0.006291

Its gate-level runs include ``test=resets`` with the new case, on the
synthesised and the final partition netlists in all four places of the top
bench, from three random starts and from all ones; every one passes. The
partition's figures equal run clean_build_13's (setup +1.9 ps, hold +6.3 ps,
9960.2 um2, 55.37 mW).

The top's ECO rounds left setup at -23.8 ps at SS and hold at +21.3 ps at
FF before the VT step, as in runs clean_build_10 and clean_build_13. The
gate-level runs of the top's netlists have not run the new case.
