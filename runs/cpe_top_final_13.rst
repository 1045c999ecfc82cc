cpe_top final 13: the spine clocked with the partitions, and the flat checks met
================================================================================

cpe_top_final_12 was signed off, but the project's flat timing and flat
clock-skew checks missed at SS: the spine stood 347 ps after the partition
pins, 55 ps after the partitions' flops, so that ``scan_out[1]`` (a 605 ps
partition arc, its chain ending 100 um from the pin) met its output budget.
With cpe_chain_final_7, whose chains end beside their pins (its record),
the top was built again from synthesis by ``make implement`` on eight
threads (commit 19a6c98), with three changes:

* the spine's targets follow the partitions' flops: 310 ps after the
  partition pins at the tree (``TOP_PARTITION_LATENCY``), 306 ps in both ECO
  rounds and in the threshold-voltage step (``TOP_ECO_SPINE_OFFSET``), from
  the 280.5 ps of the new views and the 25 ps that final 12's flat clock
  read beyond its views' figure;
* the M8 grid's offset is 4.6 um (``top_pdn.tcl``). At 4.0 um the VDD M8
  strap overlapped the M7 stubs above the north partitions by 19 nm, and
  56 V7 arrays stood 13 nm off it (V7.AUX.1 in final 9), which the VT step
  used to cut out; that step (``top_pdn_trim.tcl``) is gone. A scratch
  count of V7 and V8 cuts that do not lie inside both of their straps (not
  a flow stage) read 56 on final 12's floorplan at 4.0 um, 8 at 3.4 um,
  none at 4.3 to 4.7 um, and none in this run's final database;
* nothing else in the top's flow changed.

The run
-------

.. code-block:: text

   top_clock: slow spine flops 310.6 ps after the partition pins                      (tree)
   top_eco: slow before, setup WNS -20.2 ps, hold WNS 24.2 ps                         (first round)
   top_eco: spine flops 326.2 ps after the partition pins, -1 root pads, now 307.0 ps
   [INFO RSZ-0032] Inserted 1814 hold buffers.
   top_eco: slow before, setup WNS -8.8 ps, hold WNS 21.6 ps                          (second round)
   top_eco: spine flops 306.7 ps after the partition pins, +0 root pads, now 306.7 ps
   [INFO RSZ-0032] Inserted 149 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   top_eco_vt: slow before, setup WNS 4.2 ps, hold WNS 21.9 ps
   top_eco_vt: spine flops 303.4 ps after the partition pins, 1 root pads to R, now 311.2 ps
   top_eco_vt: slow as written, setup WNS 4.6 ps, hold WNS 20.6 ps
   top_eco_vt: 98 cells swapped to another threshold voltage, every net keeps its wires

Sign-off
--------

``signoff run signoff/cpe_top.toml -j 8 --record`` from this checkout
(commit f23dabe; flow files of 19a6c98), with cpe_chain_final_7, ended in
``SIGNOFF PASS cpe_top: 29 passed``, lock included, in both modes at SS, TT
and FF:

.. code-block:: text

   setup/func/SS          0.004554 ns, u_spine.u_phase.u_vector.x[121]$_DFF_P_/QN to ...u_vector.x[101]$_DFF_P_/D
   output_setup/func/SS   0.053525 ns, u_chain3/scan_out[4] to scan_out[4]
   hold/func/FF           0.007707 ns, u_spine.u_load.head_data[52]$_DFFE_PP_/QN to ...head_data[42]$_DFFE_PP_/SI
   hold/func/SS           0.027328 ns, scan_in[5] to u_spine.u_readback.rsp_data[114]$_DFF_P_/SI
   clock latency 495.7 ps, skew 66.6 ps, port skew 13.0 ps (func SS), clock slew 33.2 ps (TT)
   slew/func/SS 0 pins over; worst place12041/Y 0.2972 ns (at most 0.32)
   drop/VDD 1.5816 % (at most 2), drop/VSS 1.4857 % (at most 2)
   drc: ran 258 rules on 273 of the die's 1365 windows, 0 violations
   cells 26616 (at most 51000), buffers and ties aside; power 236.6 mW (workload, TT)

``scan_out[1]`` ended final 12 at +7.4 ps with the spine 347 ps after the
pins; with the spine at 311 ps, the worst scan output now has 53.5 ps
(``scan_out[4]``).

Project checks
--------------

``make -k checks checks-bad CHECKS_DIR=build/checks/final13
TOP_OUT=build/signoff_pre/cpe_top`` read the final layouts. The top's
layout, parasitics and drop came from ``signoff run signoff/cpe_top.toml
--only parasitics,power,ir --out build/signoff_pre/cpe_top``, started beside
the whole run on the same database, so that the checks could start before
its deck finished; the partition's came from its whole run.

.. code-block:: text

   flat_timing: func SS setup slack 4.6 ps at u_spine.u_phase.u_vector.x[101]$_DFF_P_/D
   flat_timing: func SS hold slack 14.6 ps at u_spine.u_phase.u_window.corr_re[31]$_DFF_P_/D
   flat_timing: func FF setup slack 174.5 ps, hold slack 3.1 ps (same hold endpoint)
   flat_timing: shift SS setup slack 578.1 ps, hold 14.6 ps; shift FF setup 782.9 ps, hold 3.1 ps
   flat_timing: PASS func SS, func FF, shift SS, shift FF
   flat_clock: insertion 572.2 ps at u_chain1/u_covariance/g_one_mac.u_mac/u_products/im_im[24]$_DFF_P_/CLK, limit 600
   flat_clock: earliest 479.1 ps at u_chain2/g_bank[2].u_ram_weight/u_macro/clk (fakeram_256x64)
   flat_clock: skew 93.1 ps, limit 100                                  PASS SS
   flat_clock: FF insertion 356.5 ps, skew 65.6 ps                      PASS FF
   hold_buffers: flat 5.50% (cpe_top 4.45%, 2,809 buffers; cpe_chain 5.61%), PASS
   vt_mix: SLVT 19.06% flat (cpe_top 19.05%, cpe_chain 19.06%), PASS
   outline: cpe_chain utilisation 55.69%, aspect 1.2009, PASS; channels 9.976 um and 1.1 um, PASS
   ir_shared: worst VDD at u_chain1 15.25 mV, 2.18% (limit 3%), PASS
   xprop: PASS, no unknown control output in 4000 clk and 2000 hclk cycles after reset
   scan_shift: PASS, 8 chains of cpe_chain shift 1151 cycles as stitched
   scan_shift: PASS, 9 chains of cpe_top shift 4791 cycles as stitched
   checks-bad: every check failed on its broken input, as it must

Both flat checks that missed on final 12 now pass. The flat skew is the
partition's own spread: the latest register is a partition flop, the
earliest a RAM clock pin that the partition's ECO holds up to 45 ps ahead of
its flops.

.. image:: cpe_top_final_13.png

The picture is the merged GDS, routing and supply layers
(``top_layout_picture.py``).
