Clean build 6: make signoff from empty build folders
=====================================================

Two fresh clones of main, ``rd`` and ``re``, each with its build folder
linked to an empty folder, were started on ``make signoff`` at 13:32 at
commit 72cdd20 (ECO legalization locks every unchanged cell). Both were
moved to 8962066 (partition ECO repairs slew 30% below its limit) at 14:27,
while the partition was in global routing; the stamps hash a stage's input
files when the stage starts, so every stage ran on the content of 8962066.
Later commits change records and documents, and (4599382) the flow-mode part
of the top SDC that the run called for; the run did not use it.

Why the partition's RAM trim was misjudged (clean build 5)
----------------------------------------------------------

Clean build 5's flat skew at SS (103.2 ps) was set by ``u_chain0``'s
``g_bank[3]`` weight RAM, which the partition ECO had padded to 25.8 ps
ahead of the flops and which stood 52.2 ps ahead on the final extraction.
Each RAM clock pin was traced back to the clock root on the ECO's input
(``5_route.odb`` with its extraction) and on the final database (with its
own), at SS in a session with only the slow libraries:

======================================  ==========  =========
pin (arrival, ps)                       ECO input   final
======================================  ==========  =========
``chain_ram_clock_branch/A``            50.3        49.4
``chain_clock_pad_913/A`` (bank 3)      142.1       117.2
``chain_clock_pad_916/A`` (channel)     149.0       122.8
``chain_clock_pad_918/A`` (cov)         134.4       110.6
======================================  ==========  =========

All three sit on the 250 um RAM clock branch driven by a BUFx16f. The
branch net's extracted resistance fell from 6,744 to 6,035 ohm and its
capacitance from 47.2 to 44.3 fF: the net had been routed again. The ECO
keeps the wires of clock nets that it does not change, but its legalizer
had moved 167 clock cells by a site or a row (2,647 cells moved or resized
in all), among them ``chain_clock_pad_913`` by one row (0.27 um), and every
net of a moved cell is routed again. The RAM trim had been judged on the
old wire.

Fix (commit 72cdd20, ``eco_legalize`` in ``flow/scripts/eco_common.tcl``):
every placed cell whose place and master are unchanged is LOCKED while the
legalizer runs and PLACED again after it, so only new, resized and
script-moved cells move; a locked cell that moves stops the round. Both
levels' ECO rounds share the procedure.

Trial on clean build 5's routed partition
-----------------------------------------

The ECO of 72cdd20 was run on clean build 5's ``5_route.odb`` in clone
``ra`` (``make -C flow chain-final``). It legalized 2,501 new or resized
cells with 74,146 locked, routed 4,942 nets again (9,164 before) and kept
the wires of 2,075 clock nets (1,822 before). On the final extraction
(flops' mean 325.4 ps) the RAM clock pins stand where the ECO read them:

==========================  =================  ===============
RAM clock pin               ECO, after pads    final layout
==========================  =================  ===============
``g_bank[3].u_ram_weight``  25.8 ps ahead      25.8 ps ahead
``u_ram_channel``           18.4 ps            18.3 ps
``u_ram_cov``               14.8 ps            15.1 ps
``g_bank[1].u_ram_weight``  20.3 ps            20.0 ps
``g_bank[2].u_ram_weight``  17.7 ps            16.9 ps
``g_bank[0].u_ram_weight``  not padded         28.8 ps
==========================  =================  ===============

A partial sign-off of that partition (``signoff run signoff/cpe_chain.toml
-j 4``, own output folder, not recorded, stopped after ``sdc``) failed
``electrical`` on one pin and passed every other check that it reached:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst u_weights/g_capture[0].capture_q[14]$_DFF_P_/SI 0.3382 ns (at most 0.32)

The pin ends a 100 um scan hop from ``u_load/wl_data_q[22]`` (SDFHx1, QN)
that clean build 5's ECO had left at 240.7 ps with 16.1 fF of wire, and that
this round's reroute took to 338.2 ps with 22.7 fF. The ECO still routes
every data wire again, and between the two routes of the same database the
capacitance of the 1,275 nets over 8 fF moved by up to 68% (one in a
hundred by 22% or more, one in a thousand by 50%). The slew repair's 10%
margin below the 320 ps limit did not cover that.

Fix (commit 8962066, ``flow/cpe_chain/eco.mk``): slew is repaired 30% below
its limit, capacitance still 10%. On the ECO's input that adds repairs on
the pins between 224 and 288 ps (691 pins over 224 ps, 26 over 288 ps); the
round changed 2,542 cells (2,501 at 10%). Run again on the same database,
the final layout had no pin over 288 ps (two over 256 ps), the RAM clock
pins stood within 1 ps of the ECO's reading, and ``signoff run
signoff/cpe_chain.toml --only electrical,slack,clocks`` passed all three:
setup +8.2 ps, hold +9.2 ps (clean build 5: +3.2 and +2.8 ps).

The top's ECO with locked legalization was tried on clean build 5's routed
top (clone ``rc``, ``make -C flow top-eco``, with clean build 5's
partition): round one legalized 4,794 cells with 34,417 locked, round two
started at setup -10.9 ps (SS) and hold +6.3 ps (FF) where clean build 5's
had started at -13.4 and +0.6 ps, and the VT step's trim ended at +6.0 ps
(clean build 5: +3.4 ps). Not signed off.

Partition
---------

Both clones' partition ECO logs are the same line for line as the trial's
(2,542 cells changed, 2,470 hold buffers, 42 repair buffers in 26 nets, the
same RAM pads). Sign-off in ``rd`` (``make signoff``, ``signoff run
signoff/cpe_chain.toml -j 8 --record``), the same in ``re``:

.. code-block:: text

   SIGNOFF PASS cpe_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.008213 (SS) hold_slack_ns=0.009171 (FF; SS 0.010266)
   utilisation_pct=56.30 die_area_um2=27154 placed_cells=76687 power_mw=56.73
   clock_latency_ns=0.3030 clock_skew_ns=0.0553 port_skew_ns=0.0133 clock_slew_ps=46.5
   ir_drop_pct=0.76 drc_violations=0

Top
---

The top's two ECO rounds and its VT step ran with locked legalization.
Round one started at setup -9.2 ps (SS) and hold -0.1 ps (FF) against the
partition's new views, and inserted 4,614 hold buffers; round two started
at -57.8 ps and +8.1 ps, so the full reroute still moved the worst setup
path by far more than the round's 20 ps margin (see Open). The VT step
chose 133 swaps in one pass, which its trim session read at +5.6 ps
setup (SS) and +17.7 ps hold (FF) on the extraction, with nothing left to
trim. Both clones' ECO and VT logs are the same line for line.

Sign-off of the top fails on one endpoint, the same in both clones:

.. code-block:: text

   FAIL  slack        29 of 30 items passed
           fail setup/func/SS: -0.024644 ns (at least 0), rst_n to u_spine.u_reset.u_reset_sync.stage[0]$_DFF_P_/D;
           1 of 7295 endpoints miss, by 0.02464 ns in all

In ``func`` the reset input has a 500 ps budget into the first stage of its
synchroniser, counted from the ideal edge under a 1 ns bound that leaves
clock latency out, and no hold check. The path carries six hold buffers
(three from the repair after the tree, three from the ECO's first round)
and two repeaters on its 150 um run:

.. code-block:: text

   0.5000 ^ input external delay
   0.5274 ^ hold19766/Y (BUFx2_ASAP7_75t_R)
   0.5520 ^ hold19631/Y (BUFx2_ASAP7_75t_R)
   0.5828 ^ hold19767/Y (BUFx2_ASAP7_75t_R)
   0.6107 ^ wire8363/Y (BUFx12f_ASAP7_75t_R)
   0.6575 ^ hold19768/Y (BUFx2_ASAP7_75t_R)
   0.7459 ^ hold19632/Y (BUFx2_ASAP7_75t_R)
   0.8381 ^ place13217/Y (BUFx3_ASAP7_75t_L)
   0.9827 ^ hold19633/Y (BUFx2_ASAP7_75t_R)
   1.0020 ^ u_spine.u_reset.u_reset_sync.stage[0]$_DFF_P_/D   required 0.9773

The same endpoint has 170.9 ps of hold slack in ``shift`` at FF (317.8 ps
at SS), and 164.5 ps in the flow's own timing at FF, so it needs none of
those buffers. Most of them sit on the trunk that ``rst_n`` shares with
the reset bypass to the spine's registers, whose ``shift`` hold they
serve. The flow's SDC bounds ``rst_n`` at 1.5 ns from the mean arrival
for ``func`` and ``shift`` together and leaves ``func``'s 500 ps into the
synchroniser to sign-off, so neither the repair after the tree nor the
ECO saw what the buffers cost there. A first trial of a bound for that path did not take effect because the
test session read the flow's own SDC (the back end exports its name). Read
from its own file, the bound now in ``constraints/cpe_top.sdc`` (flow mode)
reads the -24.6 ps that sign-off reads, on clean build 6's final database
with its extraction, and leaves every other slack as it was (next setup
+5.6 ps at SS, hold +17.7 ps at FF): a virtual clock launches ``rst_n`` at
the ideal edge with func's 500 ps, the path to the synchroniser's first
stage is bounded at 1 ns without clock latency, and the same path launched
by ``clk`` is taken out of setup only, since the bound kept is always the
tighter of the two (the derivation is in the SDC). It has not been through
the flow: the repair after the tree and the ECO rounds should now keep
hold buffers for the bypass off that path and repair its setup, which the
next empty-folder run must show.

Top sign-off figures (``rd``; ``re`` the same):

.. code-block:: text

   SIGNOFF FAIL cpe_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
   figures: setup_slack_ns=-0.024644 (func SS; next endpoint +0.00564, u_vector x[120] -> x[99])
   hold_slack_ns=0.017679 (FF; SS 0.04234) placed_cells=39328 cell_area_um2=4785.2 power_mw=236.94
   clock_latency_ns=0.4959 clock_skew_ns=0.0661 port_skew_ns=0.0335 clock_slew_ps=33.6
   ir_drop_pct=1.58 drc_violations=0 (273 of the die's 1365 windows) die_area_um2=129870

Project checks
--------------

``make signoff`` went on to the project's checks with their broken inputs
(``make -k -j3 checks checks-bad rebudget-bad``) in both clones; the flat
clock and flat timing checks were also run ahead of it in a scratch folder
of ``rd`` on the same sign-off outputs, with the same figures.

================================  ========================================================================================  ======
check                             figure                                                                                    result
================================  ========================================================================================  ======
flat timing, func SS              setup -24.6 ps (rst_n, above), next +5.3 ps (rx2_data[17] into u_chain2); hold +18.0 ps   FAIL
flat timing, func FF              hold +9.2 ps (u_chain2 channel RAM wd_in[6])                                              PASS
flat timing, shift SS and FF      setup +526.6 ps; hold +18.0 and +9.2 ps                                                   PASS
flat clock at SS                  insertion 570.7 ps, skew 76.8 ps                                                          PASS
flat clock at FF                  insertion 353.3 ps, skew 56.4 ps                                                          PASS
hold buffers                      7.19% flat (partition 7.04%, top 8.41%)                                                   PASS
SLVT share                        18.50% flat (partition 18.67%, top 17.13%)                                                PASS
outline and channels              56.30%, aspect 1.2009, 9.976 um                                                           PASS
shared drop                       2.34% worst (VDD at u_chain1)                                                             PASS
scan shift                        partition 8 chains, top 9 chains                                                          PASS
four-state reset run              no unknown control output                                                                 PASS
every check on its broken input   failed as it must                                                                         PASS
================================  ========================================================================================  ======

The flat clock's earliest pin at SS is ``u_chain2``'s ``g_bank[0]`` weight
RAM at 494.0 ps (the one RAM that the trim leaves unpadded, 29 ps ahead of
its flops) and the latest a ``u_chain1`` flop at 570.7 ps: 76.8 ps of skew
against clean build 5's 103.2 ps.

=====================  ================  ================  ================
figure                 clean build 5     clean build 5,    clean build 6
                       as built          VT restart
=====================  ================  ================  ================
partition setup (SS)   +3.2 ps           same              +8.2 ps
partition hold         +2.8 ps (SS)      same              +9.2 ps (FF)
top setup (SS)         -2.8 ps           +3.4 ps           -24.6 ps (rst_n),
                                                           +5.6 ps elsewhere
top hold (FF)          +13.0 ps          +13.0 ps          +17.7 ps
flat setup (func SS)   -2.8 ps           +3.2 ps           -24.6 ps (rst_n),
                                                           +5.3 ps elsewhere
flat hold (FF)         +9.1 ps           +9.1 ps           +9.2 ps
flat skew (SS)         103.2 ps          103.2 ps          76.8 ps
=====================  ================  ================  ================

In clean build 5 the same endpoint had +301.0 ps of func setup slack at
SS. This run's first top ECO round inserted 4,614 hold buffers against
clean build 5's 1,830 (it started at -0.1 ps of hold at FF against +3.3 ps,
on the partition's new views), three of them on this trunk; why the round
needed two and a half times as many was not traced.

Views
-----

``make views`` in ``make signoff`` (``rd``) wrote both levels' views and read
them back in fresh ``sta`` sessions: the pins agree name by name (partition
382 signal pins, top 463, in LEF, Liberty and netlist, with VDD and VSS in
LEF and Liberty), and the top timed from the views alone matches sign-off
in all eight readings, including the failing path:

.. code-block:: text

   views_readback: cpe_top func SS setup worst slack -24.644 ps from the views, -24.644 ps at sign-off, -0.000 ps
   views_readback: cpe_top func SS hold worst slack 42.340 ps from the views, 42.340 ps at sign-off, -0.000 ps
   views_readback: cpe_top shift SS setup worst slack 526.637 ps from the views, 526.637 ps at sign-off, -0.000 ps
   views_readback: cpe_top func FF hold worst slack 17.679 ps from the views, 17.679 ps at sign-off, -0.000 ps
   views_readback: cpe_top shift FF hold worst slack 17.679 ps from the views, 17.679 ps at sign-off, -0.000 ps

``make views-check-bad`` then failed the read-back on each of its three broken
views, as it must, and ``make signoff`` ended with status 2 (the top's
``slack`` and the flat timing check).
