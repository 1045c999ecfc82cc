cpe_chain finals 6 and 7: chains that end beside their pins
===========================================================

On cpe_chain_final_5 chain 1 ended 100 um from its ``scan_out`` pin, and the
partition's arc from ``clk`` to ``scan_out[1]`` was 605 ps at SS. The top
held its spine clock 340 to 348 ps after the partition pins, 55 ps after the
partitions' flops, to give that output its budget, and the project's flat
timing and flat clock-skew checks missed at SS on cpe_top_final_12 (see its
record). Three flow changes followed, each run by ``make -C flow
chain-final chain-abstract-final`` on six threads from the stage whose
inputs had changed.

1. Stitching (commit 129d309). ``scan_stitch.tcl`` sets aside, for each
   ``scan_out`` pin in turn, the scan flop nearest to it, cuts the bands
   from the rest, and ends each chain on its set-aside flop. The scan pins
   sit at the south end of the inner edge; the nearest flops lie 22.8 to
   23.6 um from them (the RAMs fill the corner):

   .. code-block:: text

      scan_stitch: scan_out[1] ends on u_weights/g_capture\[0\].capture_q\[19\]$_DFF_P_, 23.0 um from its pin

2. Clock tree (commit 4b16416). With the new placement, the tree builder
   left one ungated flop (60 um away) on a level-2 buffer beside four
   leaves. In the leaf-by-leaf balance that flop made the buffer's input a
   tap of its own, its pad delayed the three leaves on the west edge, and
   after the tree the ungated flops spread over 57.6 ps (28.1 ps in
   final 5), from 289.8 ps at the RAMs to 393.5 ps at SS. A tree buffer's
   own flops now get a buffer of their own first (one in this tree); the
   stage was run again from the clock tree:

   .. code-block:: text

      chain_clock_balance: 1 flops of clkbuf_2_1_0_clk_root_regs moved to chain_clock_split_1
      chain_clock: slow flops           8695  min  328.1  mean  339.3  max  367.9  spread  39.8 ps
      chain_clock: slow RAM clock pins     6  min  289.8  mean  296.4  max  300.7  spread  10.8 ps

3. ECO (commit bc459ab). Final 6, the result of the first two changes,
   failed sign-off on one check (below); the ECO now repairs slew and
   capacitance 10% below their limits on the extracted parasitics before
   setup and hold. Its run is final 7.

Final 6: SIGNOFF FAIL on electrical
-----------------------------------

``signoff run signoff/cpe_chain.toml -j 6 --record`` on final 6 (commit
4b16416): 26 checks passed, lock included; ``electrical`` failed on three
clock-gate enables of ``u_weights/g_capture[0]``, which an AND3x1 drove
from 90 um away:

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst u_weights/g_capture[0].u_gate/u_icg/ENA 0.349 ns (at most 0.32)

The placement estimates had passed that net, and the ECO repaired setup and
hold alone. The figures it wrote to ``runs/signoff.csv`` were not kept.

Final 7
-------

.. code-block:: text

   chain_eco: slow before, setup WNS 1.3 ps, hold WNS -13.0 ps
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 4 buffers in 3 nets.
   [INFO RSZ-0032] Inserted 31 hold buffers.
   chain_eco: 77 cells changed, 140 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   chain_report: slow setup WNS     6.5 ps  TNS       0.0 ps  hold WNS   14.4 ps  TNS      0.0 ps (extracted)
   chain_report: fast setup WNS   167.4 ps  TNS       0.0 ps  hold WNS    0.6 ps  TNS      0.0 ps (extracted)
   chain_report: 74461 cells, 10065.6 um2; 7752 hold buffers, 565.1 um2 (5.6%); SLVT 19.1% of cells
   chain_abstract: slow, mean clock arrival at the flops 280.5 ps

The views carry 12 ps less clock arrival than final 5's (292.4 ps); the
top's clock targets moved with them (``backend.mk``, ``eco.mk``).

``signoff run signoff/cpe_chain.toml -j 6 --record`` from this checkout
(checkout at commit 19a6c98, flow files of bc459ab, run beside the top's build) ended in
``SIGNOFF PASS cpe_chain: 27 passed``, lock included, in both modes at SS,
TT and FF:

.. code-block:: text

   setup/func/SS   0.006509 ns, u_covariance/g_one_mac.u_mac/a_re_q[3]$_DFF_P_/QN to .../u_products/re_im[27]$_DFF_P_/D
   hold/func/FF    0.004663 ns, scan_in[6] to u_correlator/u_products/im_im[29]$_DFF_P_/SI
   slew/func/SS    0 pins over; worst u_ptrs_buffer/_16293_/A1 0.2856 ns (at most 0.32)
   drop/VDD 0.59671 % (at most 1), drop/VSS 0.54943 % (at most 1)
   clock slew/func/TT 43.568 ps (at most 60); port_skew/func/SS/clk 0.022095 ns (at most 0.05)
   cells 58093 (at most 84000), buffers and ties aside; power 56.704 mW

The scan outputs, read in a scratch STA session on sign-off's database and
SS extraction with the partition's own SDC (not a flow stage): ``clk`` to
``scan_out[1]`` 452.3 ps (605.4 ps in final 5), the longest
``scan_out[4]`` at 483.4 ps.

.. image:: cpe_chain_final_7.png

The picture is the merged GDS of final 7, routing layers M2 to M6 only
(``chain_layout_picture.py``).
