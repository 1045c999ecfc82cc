Budget step 1: holding the routed top to the partition budgets
==============================================================

``make rebudget`` fails on release 1.1 (run clean_build_10): five groups of
partition pins take more of the period outside the partition than the
budgets of ``constraints/cpe_chain.sdc`` leave there. This record covers
the reading of those shares in the top's own flow, the causes that the flat
paths show, and a step on the routed top that was meant to bring each pin
inside its budget. The step stopped in the resizer in every try and was
withdrawn from the flow (commit b187bce); the reading stays, as ``make -C
flow top-budget-report``. No layout of this record was signed off, and
``make rebudget`` still fails.

Every run below read the top of run clean_build_10 (commit 91aaef5): the
skew step's database with its extraction (``5_10_skew.spef``), or the final
database with its own (``6_final.spef``), which read the same figures.

The shares read through the views
---------------------------------

``flow/scripts/top_budget_shares.tcl`` reads each partition pin's outside
share as ``scripts/rebudget.tcl`` defines it, in a session of the top with
the partitions' timing views. The mean clock arrival at a partition's
registers is the arrival at its clock pin plus the view's internal latency
(the partition's latency table, interpolated at the pin's slew in each
corner) under the SDC's 5% derate. Against the flat means of make rebudget
on the same layout:

.. code-block:: text

   partition  corner  early (top / flat)   late (top / flat)
   u_chain0   SS      442.3 / 441.8        513.7 / 513.4
   u_chain1   SS      445.1 / 444.6        516.8 / 516.5
   u_chain2   SS      441.3 / 440.8        512.6 / 512.3
   u_chain3   SS      443.4 / 442.9        514.9 / 514.6
   u_chain0   FF      278.1 / 277.8        320.7 / 320.5
   u_chain3   FF      278.9 / 278.6        321.4 / 321.3

Per pin, the top's reading less the flat one (ps; every pin of the four
instances, the flat figures from a per-pin copy of make rebudget's reading
run in a scratch folder):

.. code-block:: text

   group  dir    side pins     min     max    mean
   cfg    input  max  100    -8.2    -0.6    -3.5
   cfg    input  min  100    -8.0     0.6    -3.0
   corr   output max  200    -1.9     0.5    -0.1
   corr   output min  200    -2.0     0.1    -0.3
   cr     input  max   36    -4.7    -1.3    -3.1
   cr     input  min   36    -4.8    -0.7    -2.4
   cr     output max  268   -82.9     4.8   -22.3
   cr     output min  268   -62.6     0.4   -19.7
   part   output max  292    -8.6     3.4    -2.3
   part   output min  292    -7.8    -0.1    -2.4
   ph     input  max  132    -3.7    -0.7    -1.6
   ph     input  min  132    -2.9     0.2    -0.9
   reset  input  max    4    -1.8    -1.7    -1.7
   reset  input  min    4    -1.3    -1.1    -1.2
   st     output max    4   -11.8    -2.7    -8.1
   st     output min    4   -11.2    -7.3    -9.0
   wl     input  max  304    -1.2    -0.3    -0.4
   wl     input  min  304    -0.7     0.5     0.2
   wl     output max    8    -0.8     0.4    -0.1
   wl     output min    8    -1.0     0.0    -0.4

The flat figure is read at the partition's own pin buffer, a few um inside
the pin, so it takes the partition's wire from pin to buffer; that accounts
for most of the negative differences of the maxima (up to 11.8 ps on
``st_drop``). Two groups are not read alike, and neither was explained:
the ``cr_`` outputs, up to 82.9 ps under the flat figure, and the ``rx_``
inputs, 13.3 ps over it at the worst pin (735.9 against 722.6 ps), whose
paths start at a top input port; the top SDC counts that port's input delay
from the register nearest the mean clock arrival of the level that reads
it, which differs between the top alone and the flat design.

The reading of ``make -C flow top-budget-report`` on the final database
(``build/cpe_top/budget_shares.tsv``, worst pin of each group):

.. code-block:: text

   top_budget_report: final rx input     max   735.9 ps (budget 723), min    10.0 ps (budget -2)
   top_budget_report: final cfg input    max   466.8 ps (budget 356), min    51.3 ps (budget 33)
   top_budget_report: final ph input     max   311.8 ps (budget 328), min    58.8 ps (budget 49)
   top_budget_report: final wl input     max   197.2 ps (budget 265), min    33.5 ps (budget 29)
   top_budget_report: final cr input     max   221.8 ps (budget 250), min    50.3 ps (budget 35)
   top_budget_report: final reset input  max   634.3 ps (budget 512), min   208.5 ps (budget 171)
   top_budget_report: final corr output  max    52.2 ps (budget 37), min     2.4 ps (budget -6)
   top_budget_report: final part output  max    59.1 ps (budget 40), min     1.6 ps (budget -2)
   top_budget_report: final wl output    max    55.1 ps (budget 55), min    21.0 ps (budget 17)
   top_budget_report: final cr output    max    28.1 ps (budget 96), min     6.5 ps (budget 1)
   top_budget_report: final st output    max    59.1 ps (budget 65), min    11.1 ps (budget 19)

Causes, from the flat paths
---------------------------

Read on make rebudget's worst paths of clean_build_10 (SS for the maxima,
FF for the minima) and on a per-pin copy of its reading:

- ``cfg_`` inputs (469.1 ps against 356): about 30 pins of ``u_chain2`` and
  ``u_chain3`` over. Each pair register of ``u_config_rx`` drives both
  partitions' pins over one net behind an INVx4 and two BUFx2 (placement
  buffers), and the last BUFx2 drives 35.8 fF at 243 ps of slew; the wire
  from it to the pin buffer of ``u_chain2`` took 113 ps. The launching flop
  is clocked at 549.4 ps against the partition's late mean of 512.3 ps.
  The top's flow left these paths alone: through the views they have over
  340 ps of setup slack. The minima stand at 200 ps and more against 33.
  Where the cells stand (final database): ``u_chain2`` and ``u_chain3`` lie
  south of the spine (y 5 to 185 um), their ``cfg_`` pins at y 84.8 um on
  the spine's edges; the chain of ``pair_cfg_prb_first[8]`` starts at the
  spine's north end (the INVx4 at y 294.3 um) and runs 210 um south, with
  BUFx2 at y 274.3 and 182.0 um, the last 100 um of wire behind a BUFx2.
- ``rst_n`` (636.0 ps against 512): ``u_chain0`` and ``u_chain1`` hang at
  the end of the spine's reset tree, behind eight cells, the last a BUFx5
  with 39 loads (47.6 fF, 134.9 ps of slew). The rising arrival at the
  input of that last buffer is 1004.5 ps, 21 ps short of the budget's
  1025.4, so the pins need a branch of their own from an earlier point of
  the tree. The minimum is 209.8 ps
  against 171.
- ``part_`` and ``corr_`` outputs (60.6 and 52.5 ps against 40 and 37):
  two or three BUFx2 hold buffers of the ECO rounds behind each pin, about
  33 ps each at SS. On the same pins the minimum shares at FF are 20 to
  38 ps, against budgets of -2 and -6 ps, so one buffer of each chain can
  go with the minimum still met.
- ``st_drop``: ``u_chain3`` at 69.4 ps against 65 (an AND2x2 behind the
  pin); ``u_chain1`` at 18.7 ps against a minimum of 19, its capture path
  the shortest of the four.

The step and its tries
----------------------

The step read the shares, then (a) gave each input over its target a path
delay bound to its pin, set so that the pin's setup slack equalled its
distance from the target (the bound is found from one probe value, since
the slack moves one for one with it), and repaired setup with the resizer;
(b) took hold buffers out behind each output over its target while the
minimum share and the capturing flop's hold at both corners kept their
floors; (c) put a delay buffer in front of a pin under its minimum; and
then routed only the changed nets, as the skew step does. The targets were
12 ps under each maximum (the worst difference in the table above, ``rx_``
and the ``cr_`` outputs left out) and 4 ps over each minimum.

.. code-block:: text

   commit   session                                          result
   44c2943  incremental routing open, bounds one at a time    bounds took over an hour (each one times the design again);
                                                              repair_timing stopped at iteration 20 of 40 endpoints
                                                              (WNS -134.3 -> -84.0 ps): RSZ-0074, no tree from the
                                                              guides of net pair_cfg_p_m1[13] (route to 1 of 3 pins)
   f09f2c2  the same, bounds at once, placement estimates     RSZ-0074 on the same net before the first iteration
   ac8f77b  edit session without incremental routing open    signal 11 in grt::GlobalRouter::addDirtyNet on the
                                                              resizer's first swap (VTSwapSpeedMove)
   2d60133  the same, routing layer set-up left out too       the same crash
   scratch  incremental routing open, sizing, VT and pin      RSZ-0074 on the same net
            swaps only (no buffering)
   scratch  a full global route first, then as 44c2943        RSZ-0074 on the same net at iteration 20

A last scratch try ran a full global route before opening incremental
routing: it took 7 s, read the same guides, and the resizer stopped on the
same net after 19 resizes (WNS -84.0 ps), as in the first try. The net
``pair_cfg_p_m1[13]`` reaches a pin of ``u_chain2`` and one of ``u_chain3``,
and its route reached one of its three pins. Every ``cfg_`` and ``rst_n``
net that the step must change reaches partition pins too, so the same may
stop the resizer on each of them; that was not tried net by net.

The run table names the tries budget_step_1a to 1d (scratch tries not
listed) and the reading budget_reading_1.

The bounds themselves read as intended: each bounded pin showed a setup
slack equal to its distance from the target (for example ``u_chain0/rst_n``
at -134.3 ps, ``u_chain2/cfg_prb_first[0]`` at -122.8 ps). The guides that
the earlier steps' incremental routing left on this database are the
likely cause of RSZ-0074; that was not shown. The crash without
incremental routing stands unexplained.

Edits made directly in the database (scratch)
---------------------------------------------

A scratch script on the same database (run budget_direct_1, kept as
``runs/budget_step_1_direct.tcl``; not part of the flow) planned
every change on the timing as read and then made it in the database alone,
with incremental routing open and no resizer: each BUF or INVx1 to INVx4 on
the worst path into a bounded input pin went to BUFx6f or INVx5 of the SL
flavour (57 cells); each net of those paths with loads over 60 um from its
driver got a BUFx6f SL repeater at the midpoint towards them, again while
loads stayed over 60 um away (28 repeaters, 3 of them on the reset tree);
and 125 hold buffers behind ``part_`` and ``corr_`` pins over their target
went, each only while the pin's minimum share kept 4 ps over its budget
and the capturing flop 15 ps of hold at FF (planned from one path read per
corner). Legalization moved no locked cell; the 263 changed nets routed
to 0 violations. Its reading after extraction (``top_budget_report.tcl``):

.. code-block:: text

   top_budget_report: final rx input     max   735.9 ps (budget 723), min    10.1 ps (budget -2)
   top_budget_report: final cfg input    max   370.9 ps (budget 356), min    50.6 ps (budget 33)
   top_budget_report: final ph input     max   314.6 ps (budget 328), min    58.9 ps (budget 49)
   top_budget_report: final wl input     max   196.9 ps (budget 265), min    33.7 ps (budget 29)
   top_budget_report: final cr input     max   222.2 ps (budget 250), min    50.1 ps (budget 35)
   top_budget_report: final reset input  max   534.7 ps (budget 512), min   179.8 ps (budget 171)
   top_budget_report: final corr output  max    40.5 ps (budget 37), min     2.5 ps (budget -6)
   top_budget_report: final part output  max    30.5 ps (budget 40), min     1.6 ps (budget -2)
   top_budget_report: final wl output    max    54.8 ps (budget 55), min    20.7 ps (budget 17)
   top_budget_report: final cr output    max    27.9 ps (budget 96), min     6.1 ps (budget 1)
   top_budget_report: final st output    max    58.0 ps (budget 65), min    10.8 ps (budget 19)

Over their budgets in this reading: 3 ``cfg_`` pins, both ``rst_n`` pins,
2 ``corr_`` pins and the ``st_drop`` minimum of ``u_chain1`` (the script did
not act on ``st_``); the ``rx_`` figures are the reading's own offset. From
466.8 ps the ``cfg_`` maximum came down 95.9 ps and ``rst_n`` 99.6 ps, with
its minimum at 179.8 ps against 171. No sign-off, flat timing or make
rebudget was run on this layout.
The top's own timing of that layout through the views read setup WNS
+3.1 ps at SS and hold WNS +20.1 ps at FF, against +3.2 and +20.3 ps
before the edits.

What the next try needs
-----------------------

On this database the resizer stopped on these nets in every try, while the
direct edits above routed clean and took most of the way; a step built on
them (made in the database, as the skew step makes its pads) needs a second
pass and tighter repeater spacing for the last few pins: repeaters every
50 um or so (or the pair registers beside their pins) on the
``cfg_`` nets of ``u_chain2`` and ``u_chain3``; a reset branch of its own for
``u_chain0`` and ``u_chain1``, sized into the 171 to 512 ps window; one hold
buffer less behind each ``part_`` and ``corr_`` pin over its maximum; and the
``st_drop`` paths of ``u_chain3`` (faster) and ``u_chain1`` (one delay
buffer). The lasting fix is the plan's: the top implemented against the
budget models (``TOP_PARTITION_MODEL`` = budget), so that placement and
repair see the budgets; that needs the budget constraints counted from the
partition clock pin (run budget_top_1).

Logs: ``build/cpe_top/logs/asap7/cpe_top/base/5_14_budget.log`` and
``5_13_budget_edit.log`` of the release clone's build folder (not kept in
the repository).
