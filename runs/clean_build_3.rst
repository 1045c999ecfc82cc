Clean build 3: make signoff from an empty build folder on the rebudgeted flow
=============================================================================

A fresh clone of commit 9edc77d, its ``build/`` linked to an empty folder,
ran ``make signoff`` from 00:13. A second clone of the same commit ran the
same command beside it, to see the flow repeat. This is the first build on
the rebudgeted partition budgets (run partition_rebudget_1), with the RAM
clock pins 30 ps ahead of the flops and the ECO's RAM trim at 35 ps.

Partition
---------

Both clones gave the same figures at every stage of the partition (the
flow's own reports, eight threads a front-end stage and six a back-end one):

=====================  ==============  ===========================
stage                  setup / hold    note
=====================  ==============  ===========================
clock tree, repaired   -10.3 / +10.0   7,254 hold buffers
global route           -26.6 / +10.0   12 endpoints in u_weights
detailed route         4 markers left  60 iterations
ECO, before            -4.4 / +1.0     extracted, SS / FF
ECO, repaired          +8.5 / +8.0     101 hold buffers, 9 pads
final report           +3.4 / -5.1     after the ECO's reroute
=====================  ==============  ===========================

Global route ended 13 ps worse on setup than cpe_chain_final_7 (-13.3 ps)
on the 16x16 products of ``u_weights`` (weight register to ``re_im``), which
the ECO's useful-skew pads and repair then closed. The ECO padded five RAM
clock pins that routing had left 35.6 to 54.7 ps ahead of the flops, bank 2's
weight RAM among them, and repaired hold to 8 ps. Its reroute of every data
wire then took 8.4 ps off one of bank 2's inputs. Sign-off's timing, clock
and electrical checks on the partition (``signoff run signoff/cpe_chain.toml
--only slack,clocks,electrical`` in the clone):

.. code-block:: text

   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.000404 ns (at least 0), u_load/g_weight[0].entry_q[17]$_DFF_P_/QN
             to g_bank[2].u_ram_weight/u_macro/wd_in[17]; 1 of 18569 endpoints miss
   PASS  clocks       10 of 10 items passed
   PASS  electrical   13 of 13 items passed
   figures: setup_slack_ns=0.003392 hold_slack_ns=-0.000404

The whole sign-off run of the partition (``make signoff``'s first step)
ended in ``SIGNOFF FAIL cpe_chain (not signed off): 27 passed; failed:
slack``, with the die-area goal met (27,154 um2 of 28,900), utilization
55.62%, drop 0.75%, clock latency 297.7 ps, skew 56.2 ps, port skew 14.7 ps,
clock slew 46.4 ps, DRC 0 and mutants 93.3% (control 95%).

The ECO now repairs hold to 15 ps (commit 169c933), which the second clone
took up (run clean_build_4). This clone went on with the failing partition
so that the top's stages and the project's checks of the rebudgeted flow
were seen once; its top figures follow below when they are in.

Top
---

The top was rebuilt around this partition's views. Its first ECO round
started at -18.9 ps of setup at SS and its second at -23.8 ps, after the
first had repaired to its 20 ps margin: the round's full reroute again moved
the worst paths by over 40 ps. The threshold-voltage step (131 swaps) closed
it at +14.8 ps of setup at SS and +12.8 ps of hold at FF in its own session,
and the flow's final report read +14.8 ps and +12.1 ps.

The top's whole sign-off run ended in ``SIGNOFF FAIL cpe_top (not signed
off): 28 passed; failed: levels``, the one failure being the partition's
own verdict. Every other check passed: setup +12.7 ps (func SS), hold
+12.8 ps (FF), clock latency 497.6 ps, skew 61.3 ps, port skew 13.2 ps,
clock slew 34.3 ps, drop 1.58%, DRC 0 (273 of 1365 windows), 236.5 mW, and
the die-area goal (129,865 um2 of 137,500). The top's setup and hold are
8 and 5 ps better than cpe_top_final_13's.

The clone was stopped after the top's sign-off, so the project's checks,
the views and the budgets' second reading did not run on this pair; the
partition had already failed.

======================  ======================  ======================
figure                  final 7 / final 13      clean build 3
======================  ======================  ======================
partition setup (SS)    +6.5 ps                 +3.4 ps
partition hold (FF)     +4.7 ps                 -0.4 ps (fail)
partition utilization   55.69%                  55.62%
partition clock skew    55.8 ps                 56.2 ps
top setup (func SS)     +4.6 ps                 +12.7 ps
top hold (FF)           +7.7 ps                 +12.8 ps
top clock skew          66.6 ps                 61.3 ps
top drop                1.58%                   1.58%
======================  ======================  ======================
