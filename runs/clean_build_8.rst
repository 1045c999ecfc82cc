Clean build 8: make signoff of release 1.1
==========================================

Release 1.1 carries the RTL that mends four cases of late, stopped and reset
chains (Interface, Late and stopped chains; Resets), laid out once at both
levels with release 1.0's flow, the partition ECO's derived hold margins
(6 ps, 9 ps at RAM inputs) and the top reading the partition's views. A
fresh clone of main at commit f461431, its build folder linked to an empty
folder, was started on ``make signoff`` at 23:30 UTC. The partition's back
end ran on twelve threads, the top's on eight.

The partition came out 0.85 ps short
------------------------------------

The partition reached its final layout at 00:27. Its sign-off failed one
check of 28:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.000852 ns (at least 0), u_covariance/g_one_mac.u_mac/b_im_q[2]$_DFF_P_/QN
         to u_covariance/g_one_mac.u_mac/u_products/re_im[29]$_DFF_P_/D; 1 of 18399 endpoints miss

The ECO's repair had read this multiplier path at +9.6 ps (the worst at SS),
after a useful-skew pad on the capturing clock gate ``u_icg``. The round's
reroute of 181 nets took 10.5 ps from it, and the flow's final report read
-0.85 ps, as sign-off did. Every data cell of the path was already SL; the
capturing flop was an LVT ``SDFHx1``.

The fix is a scripted last step of the partition ECO on the routed database
(``flow/scripts/chain_eco_vt.tcl``, commit d073346): threshold-voltage
swaps on the worst setup path at SS, each timed on the ECO's own extraction
and kept only if it raises the setup WNS and keeps hold at every corner at
or above the lower of its value and 3 ps. A swap keeps footprint and pins,
so no cell or wire moves. On this layout it took one swap:

.. code-block:: text

   chain_eco_vt: setup WNS -0.9 ps at SS, hold WNS 4.6 ps
   chain_eco_vt: u_covariance/g_one_mac.u_mac/u_products/re_im\[29\]$_DFF_P_ takes SDFHx1_ASAP7_75t_SL, setup WNS -0.9 -> 1.9 ps, hold WNS 4.6 -> 4.6 ps

The run was stopped at 00:43, during the top's placement, and the clone
moved to d073346, which adds this step and changes otherwise only tests and
documents (the third symbol of ``make chain-release``, the Verification and
the README). ``make signoff`` was started again in the same build folder.
The content stamps redid the partition's ECO, which repeated its first run's
log line for line, then the new step, the final layout and the views. The
views came out byte for byte as before, so the top kept its synthesis,
floorplan and global placement and went on from detailed placement.

===================================  ===================  =======================
cpe_chain                            release 1.0          release 1.1
===================================  ===================  =======================
sign-off                             PASS, 28 checks      PASS, 28 checks
setup, SS                            +8.2 ps              +1.9 ps
hold, FF                             +9.2 ps              +6.3 ps
hold buffers (tree, routing, ECO)    9,884 (7.04%)        7,486 (7,338, 128, 20), 5.48%
cell area                            10,228.9 um2         9,960.2 um2
power (TT, workload)                 56.73 mW             55.37 mW
===================================  ===================  =======================

.. figure:: clean_build_8_cpe_chain.png
   :width: 50%

   cpe_chain of clean_build_8, final layout (the flow's picture).

The top misses setup at SS
--------------------------

The top's flow ran as in release 1.0 on the new partition views: the tree
repair inserted 781 hold buffers and global routing 95. The two ECO rounds
and the VT step then gave:

=========================  =========================  =====================  ======================
step                       start (setup SS, hold FF)  hold buffers inserted  end of repair (setup)
=========================  =========================  =====================  ======================
ECO round one              -30.3 ps, +3.4 ps          2,049 (4,614 in 1.0)   +20.2 ps
ECO round two              -47.2 ps, +17.5 ps         148 (122 in 1.0)       +15.6 ps
VT step                    -23.8 ps, +21.3 ps         none, 604 swaps        -12.8 ps
=========================  =========================  =====================  ======================

Each round's reroute took back what its repair had gained, by 67 ps in round
one and 39 ps in round two, as in release 1.0 (round two started at
-57.8 ps there, and the VT step closed to +5.6 ps). Here the VT step ended
at -12.8 ps. Its trim session swapped seven launching flops and clock pads
and then had no candidate left, because every data cell of the worst paths
is already SL. Sign-off read the same figure:

.. code-block:: text

   FAIL  slack        29 of 30 items passed
         fail setup/func/SS: -0.012831 ns (at least 0), u_spine.u_phase.u_vector.x[167]$_DFF_P_/QN
         to u_spine.u_phase.u_vector.y[161]$_DFF_P_/D; 9 of 7325 endpoints miss, by 0.04763 ns in all

The failing endpoints are in the vectoring CORDIC (``y[161]`` -12.8 ps,
``x[107]`` -12.1, ``x[156]`` -5.4, ``x[100]`` -4.5 and others) and one in
the phase window's panel sums (``sum_b_re[23]`` -7.3 ps). The CORDIC's
logic did not change from release 1.0, whose worst path was also in
``u_vector`` (+5.6 ps after its VT step); the window's count grew from 8 to
11 bits for the longer discard. The paths are short in the spine (picture
below), launched through two SL pads and captured 50.4 ps of common-path
credit later, with 30 ps of uncertainty. Hold at FF has 21.3 ps of room, so
the next step is a setup round of the top's ECO that puts useful-skew pads
in front of the failing capture flops and reroutes only those clock nets,
then the VT step again. It was not run in this session.

The rest of the top's sign-off passed:

.. code-block:: text

   SIGNOFF FAIL cpe_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=4794 power_mw=231.76 setup_slack_ns=-0.012831 hold_slack_ns=0.021306 ...

===================================  ===================  =======================
cpe_top                              release 1.0          release 1.1
===================================  ===================  =======================
sign-off                             PASS, 29 checks      FAIL (slack), 28 passed
setup, SS                            +5.6 ps              -12.8 ps (9 endpoints)
hold, FF                             +17.7 ps             +21.3 ps
hold buffers (share of cell area)    8.41%                6,046 (9.19%)
cell area                            4,785.2 um2          4,794.0 um2
power (TT, workload)                 236.94 mW            231.76 mW
===================================  ===================  =======================

.. figure:: clean_build_8_cpe_top_worst_path.png
   :width: 50%

   The worst path of cpe_top at SS: launch clock (cyan) up the spine, data
   (red) and capture clock (green) in the spine's upper half.

.. figure:: clean_build_8_cpe_top.png
   :width: 50%

   cpe_top of clean_build_8, final layout (the flow's picture).

Project checks
--------------

``make signoff`` went on to the project's checks with their broken inputs
(``make -k -j3 checks checks-bad rebudget-bad``):

================================  ======================================================================  ======
check                             figure                                                                  result
================================  ======================================================================  ======
flat timing, func SS              setup -12.8 ps (``u_vector`` y[161]), hold +16.5 ps                      FAIL
flat timing, func FF              setup +149.8 ps, hold +6.3 ps (``u_chain3/u_tags/ph_sin_q[11]``)         PASS
flat timing, shift SS and FF      met                                                                     PASS
flat clock at SS                  insertion 566.3 ps, skew 82.8 ps over 37,622 sinks                      PASS
flat clock at FF                  insertion 343.7 ps, skew 51.8 ps                                        PASS
hold buffers                      5.88% flat (partition 5.48%, top 9.19%)                                 PASS
SLVT share                        19.02% flat (partition 18.76%, top 20.90%)                              PASS
outline and channels              as release 1.0                                                          PASS
shared drop                       within 3% on every rail (top 1.54%, partition 0.85%)                    PASS
scan shift, four-state reset      partition 8 chains, 1,144 cycles; no unknown control output             PASS
partition release test            ``make chain-release``                                                  PASS
every check on its broken input   failed as it must                                                       PASS
================================  ======================================================================  ======

The hold-buffer share fell from 7.19% to 5.88% flat: the partition's ECO
inserted 20 hold buffers with its 6 ps margin where release 1.0's inserted
2,470 with 15 ps, and the top's first round 2,049 where release 1.0's
inserted 4,614. The views with their read-back and ``make rebudget`` ran
after these; their results are in the README's open items.
