Clean build 1: ``make signoff`` from an empty build folder at commit f0e6e1a
=============================================================================

A fresh clone of commit f0e6e1a (the commit whose records name cpe_chain_final_4
and cpe_top_final_7) ran ``make signoff`` with an empty ``build/``, from
04:17 to 06:53 on 2026-12-26, beside other runs on the same machine. The
command failed, with exit status 2, in the top's last ECO step; neither
sign-off run nor the project's checks were reached.

.. code-block:: text

   chain_eco: slow before, setup WNS -7.0 ps, hold WNS -19.4 ps
   chain_eco: fast before, setup WNS 169.6 ps, hold WNS -10.9 ps
   [INFO RSZ-0032] Inserted 108 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   top_eco: slow before, setup WNS -24.3 ps, hold WNS 17.0 ps
   top_eco: slow before, setup WNS -160.7 ps, hold WNS 21.2 ps     (second round)
   top_eco_vt: slow before, setup WNS -70.5 ps, hold WNS 22.1 ps
   top_eco_vt: 115 swaps written to .../5_9_vt_swaps.tsv
   Error: top_eco_vt.tcl, 100 top_eco_vt: INVx5_ASAP7_75t_SL does not have the footprint of INVx4_ASAP7_75t_SL

Findings
--------

* The partition was rebuilt to GDS (synthesis 04:17, ECO 05:30, views
  05:35), but not into the database that cpe_chain_final_4 signed off: its
  ECO started from setup -7.0 ps and hold -19.4 ps at SS, where final 4's
  started from -2.8 ps and -28.9 ps. In the kept build folder that final 4
  came from, the routed partition (``5_2_route.odb``, 12:50 on 2026-12-25)
  predates the clock-tree database beside it (``4_1_cts.odb``, 15:41), so
  final 4 was not produced by one pass of the committed flow either. Final 4
  and final 7 are therefore not reproduced from their commits; their
  sign-off passes stand for those databases only.
* The top's first ECO round rerouted every data wire and left a 250 um
  detour on the net from ``place11235`` to the port buffer ``output427`` of
  ``cr_rsp_data[57]`` (52 fF, 325 ps of wire; the two cells stand 57 um
  apart, and legalization moved the port buffer by 3.4 um): setup -160.7 ps
  at SS. The second round brought it to -69.7 ps. This is the same loss on
  rerouting that cost about 20 ps a round in final 5 and 6, much larger
  here; its cause in the router was not traced.
* The threshold-voltage step's choice (``repair_timing -sequence
  vt_swap``) changed an INVx4 into an INVx5 of another footprint. The
  apply session's footprint check stopped on it, as it should; the choice
  is now filtered to changes of flavour only (``top_eco_vt.tcl``).

What was not run: the partition's and the top's sign-off and the project's
checks on this build, since ``make signoff`` stops when ``make implement``
fails.
