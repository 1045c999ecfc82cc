Clean build 4: the second clone of clean build 3, restarted at the partition's ECO
==================================================================================

The second clone of clean build 3 (commit 9edc77d, empty build folder at
00:13) had repeated the first one's figures through the top's clock tree
when it was stopped at 02:20. The clone was moved to commit 169c933, whose
partition ECO repairs hold to 15 ps instead of 8, and ``make signoff`` was
started again in the same build folder. The stamps redid the partition's ECO
and everything after it, the top from synthesis on, since the partition's
views had changed. This is not an empty-folder run.

Partition
---------

The ECO inserted 2,339 hold buffers (101 at 8 ps). The flow's final report
read +2.39 ps of setup and +1.96 ps of hold, and sign-off's timing, clock
and electrical checks in the clone passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   figures: period_ns=1 setup_slack_ns=0.00239 hold_slack_ns=0.00276

The partition's whole sign-off run (``signoff run signoff/cpe_chain.toml -j 7
--record`` in the clone) ended in ``SIGNOFF PASS cpe_chain: 28 passed``,
lock and die-area goal included: setup +2.4 ps (SS), hold +2.8 ps (FF),
utilization 56.24%, 76,515 cells, drop 0.75%, clock latency 298.1 ps, skew
55.4 ps, port skew 14.0 ps, clock slew 46.1 ps, DRC 0 (61 of 304 windows),
mutants 93.3% (control 95%), 56.7 mW.

Top
---

The top was rebuilt from synthesis around the new partition views. Its ECO
rounds and threshold-voltage step ended, in the step's own session on the
second round's extraction, at +6.2 ps of setup at SS (from -0.6 ps) and
+12.6 ps of hold at FF, with 125 cells swapped. Sign-off read the spine's
CORDIC path 6.8 ps slower than that session (see the correction below):

.. code-block:: text

   FAIL  slack        29 of 30 items passed
           fail setup/func/SS: -0.000578 ns (at least 0), u_spine.u_phase.u_vector.x[121]$_DFF_P_/QN
             to u_spine.u_phase.u_vector.x[99]$_DFF_P_/D; 1 of 7295 endpoints miss

Nearly all of the path's data cells are already of the SL flavour, so the
threshold-voltage step had little left to swap there; a sizing or useful-skew ECO on the
routed database, against sign-off's own extraction, was not written in the
time left.

Correction, from a later reading of the same databases: the two extractions
are the same. The flow's ``6_final.spef`` and sign-off's ``SS.spef`` differ
only in their header and in the cell names of the 125 swapped cells, and a
flow session on the final database with the flow's SPEF read the path at
-0.578 ps, as sign-off did. None of the path's cells was among the swaps.
The step's +6.2 ps came from the resizer, which after a swap reads the nets
beside the swapped cell from the global route. The step now reads the
extraction again after each pass (commit 9b231d2).

To save time the two sign-off runs ran side by side, and the project's
checks, the views and the budgets' second reading ran after them with
``make -k -j6`` (the steps of ``make signoff``, in parallel). That was a
mistake for the top's run, which reads the partition's: it ended in
``SIGNOFF FAIL cpe_top (not signed off): 27 passed; failed: slack,
levels``, with ``levels`` failing because no run had yet judged the
partition's GDS, and its power (9.8 mW) and drop (0.87%) leave the
partitions out for the same reason. Its other figures stand: hold +12.6 ps
(FF), clock latency 495.5 ps, skew 74.6 ps, port skew 18.1 ps, clock slew
35.3 ps, DRC 0 and the die-area goal. The top's sign-off was run again
after the partition's, into a folder of its own, without recording.

Project checks
--------------

The checks ran on this pair (``make -k -j6 checks checks-bad rebudget-bad
views rebudget`` in the clone); the views and the budgets' second reading
had not finished when this record was written.

=======================================  ===============================  ======
check                                    figure                           result
=======================================  ===============================  ======
flat setup, func SS                      -0.6 ps at u_vector x[99]        FAIL
flat hold, func and shift FF             -0.6 ps at u_combiner part[131]  FAIL
flat setup and hold, shift SS            met                              PASS
flat clock at SS                         567.9 ps, skew 113.6 ps          FAIL
flat clock at FF                         351.9 ps, skew 64.2 ps           PASS
hold buffers                             6.96% partition, 6.69% flat      PASS
SLVT share                               18.76% flat                      PASS
outline and channels                     aspect 1.2009, 9.976 um          PASS
shared drop                              within 3%                        void
flat power report                        236.7 mW against sign-off 9.8    FAIL
four-state run, scan shift               as before                        PASS
every check on its broken input          failed as it must                PASS
=======================================  ===============================  ======

The shared drop and the flat power read the top's sign-off run, which left
the partitions out (above); the power report's own cross-check caught that
(``flat_power: FAIL spine and partitions add up to 236.749 mW, sign-off has
9.758``), and the drop figure does not count.

The flat skew at SS got worse, not better. Its early end is the channel
RAM of ``u_chain2`` at 454.3 ps (final 13: a weight RAM at 479.1 ps). At
the partition's clock-tree stage that RAM ran about 33 ps ahead of the flops, as
targeted; routing took it to 54.7 ps, and the ECO's trim adds one pad a
RAM however far ahead it is, so it stayed over 40 ps ahead. The trim needs to add
pads until the advance is under its bound. The flat hold miss is a partition
``part_`` output into the spine's combiner at FF, 3.7 ps worse than final
13's worst, with the top rebuilt around the new partition.

Views and the budgets' second reading
-------------------------------------

The views were written and read back: pins agree at both levels (382 and
463 signal pins), and the top timed from its views gave sign-off's worst
setup and hold slack in both modes at SS and FF to the picosecond (func SS
setup -0.578 ps in both); ``views-check-bad`` failed on each broken view.

``make rebudget`` on this pair read the outside shares again. Against the
budgets that built it, the top rebuild moved several groups beyond the 15 ps
margin: ``wl_`` inputs 322.2 ps (budget 265), ``cfg_`` 386.7 ps (356),
``ph_`` 353.7 ps (328), and the ``part_`` outputs' minimum to -3.8 ps
(budget -2, flat hold -0.6 ps at FF). The ``rx_`` inputs came in at 681.0 ps
(723). The partition met its budgets with room on those groups, so flat
setup held there, but the margin does not cover what a top rebuild moves at
the pins: up to 72 ps at SS on the load port's fan-out. The spine side of
those paths (fan-out registers and their buffers) needs its own placement
bounds before one set of budgets can hold across rebuilds.

The top's sign-off was run again after the partition's, into its own
folder. It passed every check it reached but slack (the same -0.6 ps); the
end of the working session stopped it before drc, levels and goals had
finished, so no verdict was written.
