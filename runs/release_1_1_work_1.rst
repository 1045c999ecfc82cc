release_1_1_work_1: hold margins, partition ECO, top on budget models
=====================================================================

Four runs on this machine, at the thread counts of the flow (partition back
end 6, top 8).

* release_1_0_rebuild: ``make signoff`` of 57421c1 (release 1.0's design)
  from an empty build folder. ``SIGNOFF PASS cpe_chain: 28 passed`` and
  ``SIGNOFF PASS cpe_top: 29 passed``, status 0, the same figures as
  clean_build_7 (rebudget: ``rx_`` 732.4 ps, ``cfg_`` 394.9, ``ph_`` 371.3,
  ``wl_`` inputs 308.7, ``cr_`` inputs 256.2).
* hold_margins_1: endpoint tables (``flow/scripts/endpoint_table.tcl``) of
  that partition after the tree repair (placement parasitics), routed (its
  extraction), after the ECO's repair and final, compared by
  ``scripts/endpoint_moves.py``.
* partition_eco_margins_1: the partition's ECO rerun on the same routed
  database with the derived margins (commit 766be14), and signed off.
* budget_top_1: the top implemented on the partition's budget models with
  the budget constraints (commit 025d35d).

Hold moves
----------

==========================================  ============  ==============
repair and its reroute                       flops (ps)    RAM inputs (ps)
==========================================  ============  ==============
tree repair, 10 ps margin, to routed         -13.7         +0.4
ECO repair, 15 ps margin, to final           -5.4          -6.5
==========================================  ============  ==============

The figures are the worst move of an endpoint that the repair had left
within 5 ps of its margin. After the tree repair 2,295 such endpoints moved
by a median of 0.0 ps and 1% of them by more than 4.9 ps. Routed, no
endpoint was below zero and 18 were below 6 ps, while the ECO's 15 ps margin
then repaired 2,320 endpoints with 2,470 hold buffers. The tree repair's
10 ps margin is kept: it already leaves the ECO those 18 endpoints, and
14 ps would have padded 1,601 more at the tree. The ECO's margin became
6 ps, and 9 ps at the RAM inputs, whose worst recorded move is 8.4 ps
(clean_build_3) and whose figures rest on the typical-only RAM model.

Partition with the new ECO margins
----------------------------------

============================  =====================  =====================
figure                        release 1.0            partition_eco_margins_1
============================  =====================  =====================
ECO hold buffers              2,470                  128
hold buffers (cells, area)    9,884, 720.5 um2       7,542, 549.8 um2
hold-buffer share             7.0%                   5.5%
setup WNS, SS (flow, final)   +8.2 ps                +0.6 ps
hold WNS, FF (flow, final)    +9.2 ps                +3.4 ps
sign-off                      PASS, 28 checks        PASS, 29 checks
============================  =====================  =====================

The partition meets its 5.6% goal on this run. Its setup WNS fell to
+0.6 ps because the round's reroute moved other wires; the top and flat
timing were not run on this partition.

Top on the budget models
------------------------

The top ran to its final database but did not close: its ECO started at
-99.1 ps of setup and -275.0 ps of hold at SS and ended at -24.5 ps and
-322.7 ps after the VT step. The budget constraints are absolute times
from the ideal edge, the maxima from the slow scene and the minima from the
fast one, and the flow times both scenes. At SS an output's minimum launch
time from the fast scene lies some 300 ps before a capture clock that the
slow scene delays, and at FF an output's maximum from the slow scene lies
far after it. The fix is to count each constraint from the partition's
clock pin (``-reference_pin``), so that it follows each scene's clock. Not
yet made.

The read-back of the budgets was tried on release 1.0's routed top before
its ECO, in ``func`` at SS. The means agreed within 0.5 ps (521.6 against
521.3 ps late, 449.6 against 449.1 ps early). Most input groups agreed
within 1 ps, ``ph_`` by 3.9 ps and ``rx_`` by 16.1 ps, which was not traced.
Output groups differed by up to 55 ps because ``make rebudget`` read an
output's required time from the pin, which carries the common-clock credit
of another path into the same capture (41.2 ps at u_chain0's
``wl_chan_free``). Both scripts now read it on the pin's own worst path
(d108daa). The read-back has not been run again since.
