Clean build 7: make signoff from empty build folders (release 1.0)
==================================================================

Two fresh clones of main at commit d046b84, ``rf`` and ``rg``, each with its
build folder linked to an empty folder, were started on ``make signoff`` at
18:40. The run carries commit 4599382 (the flow-mode part of the top SDC
bounds ``rst_n`` into its synchroniser with ``func``'s budget, clean build 6
record); every other input is clean build 6's. In ``rf`` the partition's
final layout and views were done at 19:58, the top's final layout at 21:17,
both sign-offs at 22:01, the project's checks with their broken inputs at
22:26, and the views with their read-back and the partition budgets measured
again after that. Both clones gave the same logs, verdicts and figures.

Result
------

.. code-block:: text

   SIGNOFF PASS cpe_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every project check passed, and every check failed on its broken input. This
is the run of release 1.0.

===============================  =====================================  ==========================================
figure                           cpe_chain                              cpe_top
===============================  =====================================  ==========================================
setup, SS (worst of both modes)  +8.2 ps                                +5.6 ps (``u_vector`` x[120] to x[99])
hold, FF (SS)                    +9.2 ps (+10.3 ps)                     +17.7 ps (+42.3 ps)
clock latency (mean, SS)         303.0 ps                               495.9 ps
clock skew / port skew           55.3 / 13.3 ps                         66.1 / 33.5 ps
clock slew                       46.5 ps                                33.6 ps
die area                         27,154 um2, utilization 56.30%         129,865 um2
placed cells                     76,687                                 39,328
power (TT, workload)             56.73 mW                               236.94 mW (RAMs 143.87 mW, an estimate)
static drop                      0.76%                                  1.58%
DRC                              0                                      0 (273 of the die's 1365 windows drawn)
===============================  =====================================  ==========================================

The partition's stages ran on the same content as clean build 6's, and its
logs are the same line for line (2,470 ECO hold buffers, the same RAM clock
pads); its figures are clean build 6's.

The reset input through the top's ECO
-------------------------------------

Clean build 6 failed only on ``rst_n`` into
``u_spine.u_reset.u_reset_sync.stage[0]`` (-24.6 ps in ``func`` at SS). The
top's floorplan, placement, tree and routing came out the same as clean
build 6's (the tree step's database has the same checksum), and so did both
ECO rounds: their logs are the same line for line. The path was read on each
stage's database with its own extraction and the flow's SDC (setup at SS
against the 1 ns bound, hold at FF against the clock; the last row is
sign-off's reading, hold in ``shift``):

=================================  =========  =========  =========================================
database                           setup, SS  hold, FF   cells on the path
=================================  =========  =========  =========================================
routed, input of ECO round one     +266.0 ps  +44.8 ps   ``wire8363``, ``place13217``
after round one                    +324.7 ps  +16.4 ps   the same
after round two                    -24.6 ps   +164.9 ps  six hold buffers added
after the VT step (sign-off)       +28.7 ps   +157.0 ps  ``hold19633`` swapped to SLVT
=================================  =========  =========  =========================================

So all six hold buffers come from the second round, not, as clean build 6's
record says, three from the repair after the tree and three from the first
round. The flow's hold check on this pin is ``shift``'s: ``rst_n`` is a plain
input there, launched at the mean clock arrival (274.6 ps at FF), and the
synchroniser's first stage is clocked 52 ps after the mean (327.0 ps). After
round one it had 16.4 ps of hold, under the ECO's 30 ps hold margin, and
round two's hold repair put six buffers on the path, three of them ahead of
``wire8363`` on the trunk that the reset bypass to the spine's registers
shares, which added 148 ps at FF. The repair judged the setup cost on
estimated wires; after the round's routing the last buffer, ``hold19633``,
drives a 16.3 fF net to the flop and takes 144.7 ps at SS, and the path
ended 24.6 ps short.

The flow SDC's bound changed what the VT step saw: its repair found 51
failing endpoints where clean build 6's found 50, and it resized 132 cells
where clean build 6's resized 131 (134 and 133 swaps in all). The one more
is ``hold19633`` (BUFx2, RVT to SLVT, 144.7 to 94.3 ps at SS), and sign-off
reads the path at +28.7 ps (hold at FF in ``shift`` +157.0 ps):

.. code-block:: text

   0.5000 ^ input external delay
   0.5274 ^ hold19766/Y (BUFx2_ASAP7_75t_R)
   0.5520 ^ hold19631/Y (BUFx2_ASAP7_75t_R)
   0.5828 ^ hold19767/Y (BUFx2_ASAP7_75t_R)
   0.6107 ^ wire8363/Y (BUFx12f_ASAP7_75t_R)
   0.6575 ^ hold19768/Y (BUFx2_ASAP7_75t_R)
   0.7459 ^ hold19632/Y (BUFx2_ASAP7_75t_R)
   0.8381 ^ place13217/Y (BUFx3_ASAP7_75t_L)
   0.9324 ^ hold19633/Y (BUFx2_ASAP7_75t_SL)
   0.9512 ^ u_spine.u_reset.u_reset_sync.stage[0]$_DFF_P_/D   required 0.9799, slack 0.0287

The ECO rounds themselves did not change: round one started at -9.2 ps of
setup (SS) and -0.1 ps of hold (FF) and inserted 4,614 hold buffers, round
two started at -57.8 ps and +8.1 ps and inserted 122, and the VT step took
setup from -44.2 to +5.6 ps. The path above shows one way in which a round
moves setup by tens of picoseconds: a hold buffer that the repair places on
estimated wires gets a long wire in the round's routing. The other paths that
round two's routing moved were not traced (README, Open).

Project checks
--------------

``make signoff`` ran the project's checks with their broken inputs
(``make -k -j3 checks checks-bad rebudget-bad``) on the sign-off outputs of
both levels, in both clones:

================================  ==========================================================================  ======
check                             figure                                                                      result
================================  ==========================================================================  ======
flat timing, func SS              setup +5.3 ps (``rx2_data[17]`` into ``u_chain2``), hold +18.0 ps           PASS
flat timing, func FF              setup +160.5 ps, hold +9.2 ps (``u_chain2`` channel RAM ``wd_in[6]``)       PASS
flat timing, shift SS and FF      setup +526.6 and +764.4 ps; hold +18.0 and +9.2 ps                          PASS
flat clock at SS                  insertion 570.7 ps, skew 76.8 ps over 37,835 sinks (24 RAM clock pins)      PASS
flat clock at FF                  insertion 353.3 ps, skew 56.4 ps                                            PASS
hold buffers                      7.19% flat (partition 7.04%, top 8.41%)                                     PASS
SLVT share                        18.50% flat (partition 18.67%, top 17.13%)                                  PASS
outline and channels              56.30%, aspect 1.2009; channels 9.976 um                                    PASS
shared drop                       2.34% worst (VDD at ``u_chain1``)                                           PASS
scan shift                        partition 8 chains (1,151 cycles), top 9 chains (4,791 cycles)              PASS
four-state reset run              no unknown control output in 4,000 clk and 2,000 hclk cycles                PASS
every check on its broken input   failed as it must (15 cases)                                                PASS
================================  ==========================================================================  ======

Flat reports
------------

The hand-off's flat reports (``build/cpe_top/views/flat``: timing of each
mode at SS and FF, clock latency of every flop and RAM clock pin at SS and
FF, power) were written from this run's sign-off outputs. Excerpts: the
worst path of each group and check, the worst RAM path, and the summaries.
Figures marked ``[RAM estimate]`` rest on the RAMs' typical-only Liberty.

Timing, ``func`` at SS (ps):

.. code-block:: text

   partition        setup  1      8.2  u_chain0/u_derotator/derotated_im[0]$_DFF_P_/QN -> u_chain0/u_weights/u_layer0/re_im[29]$_DFF_P_/D
   spine            setup  1      5.6  u_spine.u_phase.u_vector.x[120]$_DFF_P_/QN -> u_spine.u_phase.u_vector.x[99]$_DFF_P_/D
   boundary         setup  1    110.4  u_chain1/u_weights/g_capture[0].capture_q[62]$_DFF_P_/QN -> scan_lockup_7_2/D
   port             setup  1      5.3  rx2_data[17] -> u_chain2/u_ingress/tone[17]$_DFF_P_/D
   partition        hold   1     32.2  u_chain0/u_weights/weight_2[28]$_DFF_P_/QN -> u_chain0/u_weights/weight_2[45]$_DFF_P_/SI
   spine            hold   1     48.5  u_spine.u_load.head_data[7]$_DFFE_PP_/QN -> u_spine.u_load.head_data[9]$_DFFE_PP_/SI
   boundary         hold   1     18.0  u_chain1/u_weights/part_l1_im[12]$_DFF_P_/QN -> u_spine.u_combiner.part[84]$_DFF_P_/D
   port             hold   1     42.1  scan_in[3] -> u_spine.u_phase.u_window.corr_re[80]$_DFF_P_/SI
   RAM (partition)  setup  1     67.7  u_chain0/u_fifo/read_pointer_q[4]$_SDFF_PP0_/QN -> u_chain0/g_bank[3].u_ram_weight/u_macro/ce_in [RAM estimate]
   RAM (partition)  hold   1     57.0  u_chain0/u_load/g_weight[0].entry_q[11]$_DFF_P_/QN -> u_chain0/g_bank[2].u_ram_weight/u_macro/wd_in[11] [RAM estimate]

Timing, ``func`` at FF:

.. code-block:: text

   partition        setup  1    400.9  u_chain0/u_derotator/derotated_im[3]$_DFF_P_/QN -> u_chain0/u_weights/u_layer1/re_im[29]$_DFF_P_/D
   spine            setup  1    312.7  u_spine.u_load.head_data[38]$_DFFE_PP_/QN -> scan_lockup_7_0/D
   boundary         setup  1    219.9  u_chain1/u_weights/g_capture[0].capture_q[62]$_DFF_P_/QN -> scan_lockup_7_2/D
   port             setup  1    160.5  rx3_valid -> u_chain3/u_ingress/rx_valid_q$_DFF_P_/D
   partition        hold   1      9.2  u_chain2/u_load/g_channel[4].entry_q[6]$_DFF_P_/QN -> u_chain2/u_ram_channel/u_macro/wd_in[6] [RAM estimate]
   spine            hold   1     17.7  u_spine.u_readback.up_data[40]$_DFF_P_/QN -> u_spine.u_readback.rsp_data[169]$_DFF_P_/SI
   boundary         hold   1     11.9  u_chain3/u_weights/part_l0_im[16]$_DFF_P_/QN -> u_spine.u_combiner.part[268]$_DFF_P_/D
   port             hold   1     24.0  rx1_data[7] -> u_chain1/u_ingress/tone[7]$_DFF_P_/D
   RAM (partition)  setup  1    458.2  u_chain1/u_fifo/read_pointer_q[2]$_SDFF_PP0_/QN -> u_chain1/g_bank[3].u_ram_weight/u_macro/ce_in [RAM estimate]
   RAM (partition)  hold   1      9.2  u_chain2/u_load/g_channel[4].entry_q[6]$_DFF_P_/QN -> u_chain2/u_ram_channel/u_macro/wd_in[6] [RAM estimate]

Timing, ``shift`` at SS (10 ns shift period, so setup slacks are large):

.. code-block:: text

   partition        setup  1   9008.2  u_chain0/u_derotator/derotated_im[0]$_DFF_P_/QN -> u_chain0/u_weights/u_layer0/re_im[29]$_DFF_P_/D
   spine            setup  1    526.6  u_spine.u_config_tx.hold_settings[30]$_DFFE_PP_/QN -> u_spine.u_config_rx.loop_kp[2]$_SDFFE_PN0P_/D
   boundary         setup  1   4610.4  u_chain1/u_weights/g_capture[0].capture_q[62]$_DFF_P_/QN -> scan_lockup_7_2/D
   port             setup  1   6223.8  rst_n -> u_spine.u_combiner.cmb_valid$_SDFF_PN0_/D
   partition        hold   1     32.2  u_chain0/u_weights/weight_2[28]$_DFF_P_/QN -> u_chain0/u_weights/weight_2[45]$_DFF_P_/SI
   spine            hold   1     48.5  u_spine.u_load.head_data[7]$_DFFE_PP_/QN -> u_spine.u_load.head_data[9]$_DFFE_PP_/SI
   boundary         hold   1     18.0  u_chain1/u_weights/part_l1_im[12]$_DFF_P_/QN -> u_spine.u_combiner.part[84]$_DFF_P_/D
   port             hold   1     42.1  scan_in[3] -> u_spine.u_phase.u_window.corr_re[80]$_DFF_P_/SI
   RAM (partition)  setup  1   9067.7  u_chain0/u_fifo/read_pointer_q[4]$_SDFF_PP0_/QN -> u_chain0/g_bank[3].u_ram_weight/u_macro/ce_in [RAM estimate]
   RAM (partition)  hold   1     57.0  u_chain0/u_load/g_weight[0].entry_q[11]$_DFF_P_/QN -> u_chain0/g_bank[2].u_ram_weight/u_macro/wd_in[11] [RAM estimate]

Timing, ``shift`` at FF:

.. code-block:: text

   partition        setup  1   9400.9  u_chain0/u_derotator/derotated_im[3]$_DFF_P_/QN -> u_chain0/u_weights/u_layer1/re_im[29]$_DFF_P_/D
   spine            setup  1    764.4  u_spine.u_config_tx.hold_settings[27]$_DFFE_PP_/QN -> u_spine.u_config_rx.loop_ki[3]$_SDFFE_PN0P_/D
   boundary         setup  1   4719.9  u_chain1/u_weights/g_capture[0].capture_q[62]$_DFF_P_/QN -> scan_lockup_7_2/D
   port             setup  1   6505.6  rst_n -> u_spine.u_combiner.cmb_valid$_SDFF_PN0_/D
   partition        hold   1      9.2  u_chain2/u_load/g_channel[4].entry_q[6]$_DFF_P_/QN -> u_chain2/u_ram_channel/u_macro/wd_in[6] [RAM estimate]
   spine            hold   1     17.7  u_spine.u_readback.up_data[40]$_DFF_P_/QN -> u_spine.u_readback.rsp_data[169]$_DFF_P_/SI
   boundary         hold   1     11.9  u_chain3/u_weights/part_l0_im[16]$_DFF_P_/QN -> u_spine.u_combiner.part[268]$_DFF_P_/D
   port             hold   1     24.0  rx1_data[7] -> u_chain1/u_ingress/tone[7]$_DFF_P_/D
   RAM (partition)  setup  1   9458.2  u_chain1/u_fifo/read_pointer_q[2]$_SDFF_PP0_/QN -> u_chain1/g_bank[3].u_ram_weight/u_macro/ce_in [RAM estimate]
   RAM (partition)  hold   1      9.2  u_chain2/u_load/g_channel[4].entry_q[6]$_DFF_P_/QN -> u_chain2/u_ram_channel/u_macro/wd_in[6] [RAM estimate]

Clock latency at SS (the report then lists all 37,835 sinks):

.. code-block:: text

   37835 sinks, 24 of them RAM clock pins
   all sinks    insertion  570.7 ps at u_chain1/u_covariance/g_one_mac.u_mac/u_products/re_re[26]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   all sinks    earliest   494.0 ps at u_chain2/g_bank[0].u_ram_weight/u_macro/clk (fakeram_256x64) [RAM estimate]
   all sinks    skew        76.8 ps [RAM estimate]
   flops only   insertion  570.7 ps at u_chain1/u_covariance/g_one_mac.u_mac/u_products/re_re[26]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   flops only   earliest   506.9 ps at u_chain2/u_weights/u_layer1/im_im[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   flops only   skew        63.8 ps

Clock latency at FF:

.. code-block:: text

   37835 sinks, 24 of them RAM clock pins
   all sinks    insertion  353.3 ps at u_chain1/u_weights/u_layer1/re_im[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   all sinks    earliest   296.9 ps at u_chain2/g_bank[0].u_ram_weight/u_macro/clk (fakeram_256x64) [RAM estimate]
   all sinks    skew        56.4 ps [RAM estimate]
   flops only   insertion  353.3 ps at u_chain1/u_weights/u_layer1/re_im[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   flops only   earliest   307.5 ps at u_spine.u_phase.u_rotate.y[99]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   flops only   skew        45.9 ps

Power (TT, the testbench's workload; each RAM adds the fixed power of the
specification, section Power grid):

.. code-block:: text

   part                            total     RAMs
   cpe_top                        236.94   143.87 [RAM estimate]
   spine cells                     10.00     0.00
   cpe_chain, each of 4            56.73    35.97 [RAM estimate]

Views
-----

``make views`` wrote both levels' views and read them back in fresh ``sta``
sessions. Pins agree name by name: the partition has 382 signal pins in LEF,
Liberty and netlist, and the top 463, with VDD and VSS in LEF and Liberty
(the top's Liberty has 488 entries: 463 bits, 23 bus entries and the two
supplies). The top timed from the views alone matches sign-off in all eight
readings:

.. code-block:: text

   views_readback: cpe_top func SS setup worst slack 5.640 ps from the views, 5.640 ps at sign-off, -0.000 ps
   views_readback: cpe_top func SS hold worst slack 42.340 ps from the views, 42.340 ps at sign-off, -0.000 ps
   views_readback: cpe_top shift SS setup worst slack 526.637 ps from the views, 526.637 ps at sign-off, -0.000 ps
   views_readback: cpe_top shift SS hold worst slack 42.340 ps from the views, 42.340 ps at sign-off, -0.000 ps
   views_readback: cpe_top func FF setup worst slack 179.067 ps from the views, 179.067 ps at sign-off, -0.000 ps
   views_readback: cpe_top func FF hold worst slack 17.679 ps from the views, 17.679 ps at sign-off, -0.000 ps
   views_readback: cpe_top shift FF setup worst slack 764.407 ps from the views, 764.407 ps at sign-off, -0.000 ps
   views_readback: cpe_top shift FF hold worst slack 17.679 ps from the views, 17.679 ps at sign-off, -0.000 ps

The standing-alone SDCs give the reference arrivals read from the final
layout (``clk``, mean of the top's registers, and the reference register's
late and early arrival):

=======  ========  ==========================================  ========  ========
corner   mean      reference register                          late      early
=======  ========  ==========================================  ========  ========
SS       495.9 ps  ``u_spine.u_load.head_data[36]``            531.7 ps  460.1 ps
TT       371.1 ps  ``u_spine.u_phase.u_window.corr_im[78]``    397.4 ps  344.9 ps
FF       299.6 ps  ``u_spine.u_combiner.cmb_l0_im[1]``         320.1 ps  279.2 ps
=======  ========  ==========================================  ========  ========

``make -C flow views-check-bad`` then failed the read-back on each of its
three broken views, as it must (a LEF without ``scan_out[4]``, an SDC with
one budget changed, which read -70.7 ps against 5.6 ps, and a SPEF without
one net).

Partition budgets measured again
--------------------------------

``make rebudget`` read the outside share at every partition pin group of
this run's pair, as partition_rebudget_1 did on cpe_top_final_13 with
cpe_chain_final_7. The minima all stand above their budgets. Eight maxima
now exceed the budgets that partition_rebudget_1 set (worst of the four
instances, func, ps; the ``shift`` rows differ only by the period):

==========  =========  ====================  ==============  ======  ============
pin group   direction  partition_rebudget_1  clean build 7   budget  over budget
==========  =========  ====================  ==============  ======  ============
``rx_``     input      707.7                 732.4           723     9.4
``cfg_``    input      340.8                 394.9           356     38.9
``ph_``     input      312.1                 371.3           328     43.3
``wl_``     input      249.7                 308.7           265     43.7
``cr_``     input      234.4                 256.2           250     6.2
``rst_n``   input      496.6                 565.4           512     53.4
``cr_``     output     80.9                  97.1            96      1.1
``st_``     output     49.9                  76.1            65      11.1
==========  =========  ====================  ==============  ======  ============

The outside shares moved by 16 to 69 ps between the two top layouts, as
they did in clean build 4 (25 to 72 ps), against the 15 ps margin of the
budgets. Flat timing of this pair passes, so the partition's own paths
behind these pins had the room; the budgets are not a bound that a new top
layout is sure to meet (README, Open). The script's broken input (a group
that matches no pin) failed as it must.

Before and after
----------------

=====================  ==================  ==================
figure                 clean build 6       clean build 7
=====================  ==================  ==================
partition setup (SS)   +8.2 ps             +8.2 ps
partition hold (FF)    +9.2 ps             +9.2 ps
top setup (SS)         -24.6 ps (rst_n),   +5.6 ps (rst_n
                       +5.6 ps elsewhere   +28.7 ps)
top hold (FF)          +17.7 ps            +17.7 ps
flat setup (func SS)   -24.6 ps (rst_n),   +5.3 ps
                       +5.3 ps elsewhere
flat hold (FF)         +9.2 ps             +9.2 ps
flat skew (SS)         76.8 ps             76.8 ps
top sign-off           FAIL (slack)        PASS (29 checks)
=====================  ==================  ==================

Both clones' ``make signoff`` ended with status 0.
