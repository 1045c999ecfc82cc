Clean build 5: make signoff from empty build folders, and a restart at the top's VT step
========================================================================================

Two clones of main were started on ``make signoff`` at 06:23, each with its
build folder linked to an empty folder: ``ra`` and ``rc``, both at commit
9b231d2 (RAM clock trim until within bound, VT step judged on the
extraction, top hold margin 30 ps). Both were moved forward with ``git
pull`` before any stage that reads the changed files had started: to
db9a4d3 (the VT step finds launching flops by their output pin) at 06:45,
to 1c49ed4 (a comment in the top's eco.mk) at 07:05 and to 5c41e6a (records
and the CI targets) at 08:00. The stamps hash the files when a stage
starts, so every stage ran on the content of 5c41e6a. The two clones gave
the same figures at every stage, and the same ECO and VT logs line for
line; the databases differ only in the paths written into them.

Partition
---------

The partition up to routing is that of clean build 4 (its inputs have not
changed since 9edc77d), and its ECO started from the same figures. The RAM
clock trim now adds pads until each RAM is within 35 ps of the flops:

=================================  ==========  ====  ==========
RAM clock pin                      ahead, ps   pads  after, ps
=================================  ==========  ====  ==========
``u_ram_channel``                  54.7        2     18.4
``g_bank[3].u_ram_weight``         43.9        1     25.8
``u_ram_cov``                      39.6        1     14.8
``g_bank[1].u_ram_weight``         37.9        1     20.3
``g_bank[2].u_ram_weight``         35.6        1     17.7
=================================  ==========  ====  ==========

The ECO inserted 2,471 hold buffers (2,339 in clean build 4). Sign-off of the
partition in ``ra`` (``signoff run signoff/cpe_chain.toml -j 8 --record``):

.. code-block:: text

   SIGNOFF PASS cpe_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.00324 hold_slack_ns=0.002845 (SS; FF 0.009977)
   utilisation_pct=56.27 die_area_um2=27153.6 placed_cells=76648
   clock_latency_ns=0.2975 clock_skew_ns=0.0563 port_skew_ns=0.0144 clock_slew_ps=46.4
   ir_drop_pct=0.75 power_mw=56.75 drc_violations=0

Top, as built
-------------

The top's two ECO rounds repaired hold to the new 30 ps margin against the
partition's views (1,830 and 319 hold buffers) and left setup at -13.4 ps
and -2.7 ps at SS before the VT step. That step's session read +7.3 ps
after three passes and one launching flop swapped to SL; sign-off read
-2.8 ps:

.. code-block:: text

   FAIL  slack        29 of 30 items passed
           fail setup/func/SS: -0.002787 ns (at least 0), u_spine.u_phase.u_vector.x[119]$_DFF_P_/QN
             to u_spine.u_phase.u_vector.x[99]$_DFF_P_/D; 1 of 7295 endpoints miss
   SIGNOFF FAIL cpe_top (not signed off): 28 passed; failed: slack

None of that path's cells had been swapped, and the flow's own timing of the
written database, on the flow's extraction, read -2.79 ps as sign-off did.
The session's reading was wrong: once the resizer has swapped a cell it
reads the nets around it from the global route, and reading the extraction
again after each pass (the change made after clean build 4) did not bring
every net back. Every data cell of the path, and both of its flops, were
already SL, so no VT swap of a data cell could help.

Fix (commit 6bb395d): a third session makes the chosen swaps in the
database alone and times them on the extraction, without the resizer. A
path still under 3 ps gets its launching flop as SL, the useful-skew pads
in front of its launching flop's leaf buffer as SL, or those in front of
its capturing flop's leaf buffer as R, one at a time, each kept only if the
setup WNS at SS rises and hold stays at 10 ps or where it was:

.. code-block:: text

   top_eco_vt: setup WNS -2.8 ps at SS from registers and data inputs, hold WNS 13.0 ps
   top_eco_vt: top_clock_pad_245 takes BUFx2_ASAP7_75t_SL, setup WNS -2.8 -> -2.1 ps, hold WNS 13.0 -> 13.0 ps
   top_eco_vt: u_spine.u_phase.u_vector.y\[134\]$_DFF_P_ takes SDFHx4_ASAP7_75t_SL, setup WNS -2.1 -> 0.9 ps, ...
   top_eco_vt: top_clock_pad_244 takes BUFx2_ASAP7_75t_SL, setup WNS 0.9 -> 3.4 ps, hold WNS 13.0 -> 13.0 ps

Setup is judged there on the paths that start at a register or a data
input: the flow's SDC leaves ``scan_en`` free under a 2 ns bound, which
sign-off's modes hold constant, and a first trial on clean build 5's
database stopped on that path (-41.8 ps in the flow's timing only).

Top, restarted at the VT step
-----------------------------

Clone ``rc`` was stopped during its top sign-off, moved to 6bb395d, and
restarted with the steps of ``make signoff`` but the partition's sign-off,
whose database had not changed (its run above passed in this clone too):
``make implement`` (the stamps redid the VT step, the final report, the
merge and the top's views), ``signoff run signoff/cpe_top.toml -j 8
--record``, the project's checks with their broken inputs, and ``make
views rebudget``. This is not an empty-folder run.

.. code-block:: text

   top_eco_vt: slow with the chosen swaps, setup WNS -2.8 ps, hold WNS 29.4 ps
   top_eco_vt: 3 launching flops and pads swapped, setup WNS 3.4 ps at SS from registers and data inputs
   SIGNOFF PASS cpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: setup_slack_ns=0.00337 hold_slack_ns=0.013036 (FF; SS 0.037231)
   clock_latency_ns=0.4923 clock_skew_ns=0.0780 port_skew_ns=0.0183 clock_slew_ps=34.7
   ir_drop_pct=1.58 power_mw=237.02 drc_violations=0 (273 of 1365 windows) die_area_um2=129865

The trim session's +3.4 ps is sign-off's +3.37 ps. ``levels`` passed on the
partition's sign-off run of this clone.

=====================  ================  ==================  ==================
figure                 clean build 4     clean build 5       clean build 5,
                                         as built            VT restart
=====================  ================  ==================  ==================
partition setup (SS)   +2.4 ps           +3.2 ps             same
partition hold         +2.8 ps           +2.8 ps (SS)        same
top setup (SS)         -0.6 ps           -2.8 ps             +3.4 ps
top hold (FF)          +12.6 ps          +13.0 ps            +13.0 ps
flat setup (func SS)   -0.6 ps           -2.8 ps             +3.2 ps
flat hold (FF)         -0.6 ps           +9.1 ps             +9.1 ps
flat skew (SS)         113.6 ps          103.2 ps            103.2 ps
=====================  ================  ==================  ==================

Project checks
--------------

The project's checks ran in both clones (``make -k -j3 checks checks-bad
rebudget-bad``): in ``ra`` as part of ``make signoff`` on the pair as
built, in ``rc`` after the restart. Figures of the restart:

=======================================  ==================================  ======
check                                    figure                              result
=======================================  ==================================  ======
flat timing, func and shift, SS          setup +3.2 ps, hold +23.4 ps        PASS
flat timing, func and shift, FF          hold +9.1 ps                        PASS
flat clock at SS                         568.0 ps, skew 103.2 ps             FAIL
flat clock at FF                         352.3 ps, skew 61.3 ps              PASS
hold buffers                             7.24% flat, 7.05% and 8.82%                                  PASS
SLVT share                               18.60% flat, top 18.00%                                     PASS
outline and channels                     56.27%, aspect 1.2009, 9.976 um     PASS
shared drop                              2.33% (VDD at u_chain1)             PASS
four-state reset run, scan shift         as before                           PASS
every check on its broken input          failed as it must                   PASS
=======================================  ==================================  ======

Flat skew at SS is still over its limit. Its early end is now a weight RAM
of ``u_chain0`` (``g_bank[3].u_ram_weight``, 464.7 ps), which the trim left
25.8 ps ahead of its partition's flops, and the late end a flop of
``u_chain3`` at 568.0 ps. The two ends sit in different partitions, so the
skew adds the RAM's advance, the partition's own flop spread above its mean
and the spread of the four partitions' clock pins. A bound of about 15 ps
on the RAM advance would bring the skew near 92 ps, but the ECO's own
reading of the advance is not the final layout's. Timed again on the
partition's final extraction (a session on ``6_final.odb`` with its SPEF,
slow corner, flops' mean 319.8 ps), the RAMs stand:

==========================  ===================  ===============
RAM clock pin               ECO, after its pads  final layout
==========================  ===================  ===============
``g_bank[3].u_ram_weight``  25.8 ps ahead        52.2 ps ahead
``u_ram_channel``           18.4 ps              45.1 ps
``u_ram_cov``               14.8 ps              39.8 ps
``g_bank[0].u_ram_weight``  under 35 ps          20.8 ps
``g_bank[1].u_ram_weight``  20.3 ps              11.9 ps
``g_bank[2].u_ram_weight``  17.7 ps              9.8 ps
==========================  ===================  ===============

The pads are in the final netlist, so the ECO session misjudged the
arrival by up to 26 ps on three RAMs; its cause is not traced. The trim
must be judged on the routed database's own extraction, as the top's VT
trim now is. Not written.

Flat FF hold, -0.6 ps in clean build 4 on a ``part_`` output, is +9.1 ps
here with the 30 ps hold margin at the top.
