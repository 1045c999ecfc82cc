cpe_chain final 5: the larger core, built from an empty build folder
====================================================================

The signed-off partition (final 4) ended at 58.74% utilization against the
specification's 54% (the check allows 3 points). Its core grew from 144.018
x 172.8 um to 148.392 x 178.2 um (2,748 sites by 660 rows, aspect 1.2009) and
the top's die from 332.356 x 369.92 um to 341.104 x 380.72 um. The partition
was built from an empty build folder by ``make -C flow chain-final
chain-abstract-final``, on six threads, beside other runs; the ECO stage ran
three times, each time because its script changed (the stamps started each
rerun).

.. code-block:: text

   ok:   utilisation 51.9% (cells and taps 9161 um2, RAMs 4575 um2, core 26443 um2)     (global placement, check_floorplan)
   chain_eco: slow before, setup WNS -8.6 ps, hold WNS 10.7 ps
   [ERROR DRT-1231] Pin u_covariance/prev_row_q\[4\]$_DFFE_PP_/D does not have access point     (ECO, first run)
   chain_eco: 109 new or resized cells legalized with a free site on either side
   chain_eco: 237 cells changed, 438 nets to route again
   chain_eco: 2345 clock nets keep their wires
   [INFO DRT-0199]   Number of violations = 0.
   chain_report: slow setup WNS     6.3 ps  TNS       0.0 ps  hold WNS   12.6 ps  TNS      0.0 ps (extracted)
   chain_report: fast setup WNS   154.8 ps  TNS       0.0 ps  hold WNS    4.5 ps  TNS      0.0 ps (extracted)
   chain_report: 75055 cells, 10128.2 um2; 7994 hold buffers, 582.8 um2 (5.8%); SLVT 19.1% of cells
   outline: utilisation 55.92%, target 54 +/- 3 points
   chain_abstract: slow, mean clock arrival at the flops 292.4 ps

The three ECO runs
------------------

1. The ECO's detailed route stopped with DRT-1231 on a D pin of a flop that
   the round had not touched, although the nets of every cell within 2 um of
   a change were rerouted. The partition's ECO now legalizes and routes as
   the top's does (``eco_legalize`` and ``eco_route`` in
   ``eco_common.tcl``): a free site beside each new or resized cell, and
   every data wire rerouted from the guides, the clock nets that the round
   did not change keeping theirs. The second run routed with 0 violations:
   setup +7.5 ps at SS, hold +4.4 ps at FF.
2. The top, placed and routed globally against that partition, missed setup
   on ``scan_out[1]`` by 42 ps: the partition's arc from ``clk`` to
   ``scan_out[1]`` is 587 ps at SS, because the last flop of chain 1
   (``u_correlator/corr_reacq``) lies about 100 um from its pin (a 55 ps
   wire at 167 ps of slew into the port buffer), and the top carries the
   signal 360 um further to the north end of the spine. The partition's own
   budget of 400 ps outside the pin does not see it (302 ps of slack at
   sign-off). The third run repairs the scan outputs against 780 ps of
   outside delay. It did not shorten the path: in the ECO session the port
   buffers that the round inserts sit on nets whose extracted parasitics no
   longer fit them, the repair read ``scan_out[1]`` at +23.2 ps against
   780 ps and changed nothing on it, and the final database reads the path
   as before (605.4 ps at the pin). A second ECO round on the extracted
   first round, as the top runs, is the fix that follows; it has not been
   written. A scratch session on the final database and its extraction (not
   a flow stage) read the scan outputs against 780 ps at -78.1 ps
   (``scan_out[1]``), -77.2, -55.7, -28.1 and -12.8 ps, and its setup repair
   stopped at once with RSZ-0074 (no tree from the global routes for the
   port-buffer net ``chain_port_buffer_8_net``): such a round needs its
   own global routes for the nets that the first round added.

Sign-off
--------

``signoff run signoff/cpe_chain.toml -j 12 --record`` on the third run's
database, from the checkout at commit 15483e7, ended in ``SIGNOFF PASS
cpe_chain: 27 passed``, lock included, in both modes at SS, TT and FF (a run
from the build folder's own checkout, where the locked limits could not be
compared, had passed the other 26 on the same database):

.. code-block:: text

   setup/func/SS   0.006329 ns, u_covariance/g_one_mac.u_mac/a_re_q[4]$_DFF_P_/QN to .../u_products/re_im[29]$_DFF_P_/D
   hold/func/SS    0.007262 ns, rx_valid to u_ingress/rx_valid_q$_DFF_P_/D
   drop/VDD 0.734 % (at most 1), drop/VSS 0.55514 % (at most 1)
   slew/func/TT 48.006 ps (at most 60); port_skew/func/SS/clk 0.015298 ns (at most 0.05)
   power 57.738 mW (workload, TT); cells 58093 (at most 84000), buffers and ties aside

Project checks
--------------

``make -k check-outline check-scan CHECKS_DIR=build/checks/final5`` read
the layout that this sign-off run wrote. The partition's halves passed; the
top's halves failed, since no top layout exists on this floorplan (both
targets exit with an error):

.. code-block:: text

   outline: cpe_chain core 148.392 x 178.200 um, 77976 cells, taps and macros
   outline: utilisation 55.92%, target 54 +/- 3 points
   outline: aspect (height / width) 1.2009, target 1.2 +/- 0.05
   outline: PASS
   scan_shift: PASS, 8 chains of cpe_chain shift 1151 cycles as stitched
   scan_shift: FAIL cannot read build/signoff/cpe_top/layout/final.v: No such file or directory

The flat timing, clock, hold-buffer, Vt and shared-drop checks need the top
and did not run.

.. image:: cpe_chain_final_5.png

The picture is the merged GDS of the third ECO run, routing layers M2 to
M6 only (``chain_layout_picture.py``).
