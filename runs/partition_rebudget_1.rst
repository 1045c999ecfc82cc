Partition rebudget 1: port budgets from flat timing
===================================================

The partition's first port budgets came from the floorplan (700 ps at the
``rx_`` inputs, 400 ps at every other pin, 3 ns in ``shift``, 0 for every
minimum). This run reads the real outside share at every partition pin from
flat timing of both levels and sets one budget per pin group for all four
placements (specification, Partition ports).

``make rebudget`` loads cpe_top_final_13 with four copies of
cpe_chain_final_7 in one ``sta`` session per mode and corner, on sign-off's
netlists and extraction of both levels (``scripts/flat_load.tcl``, the same
loader as the flat checks), and ``scripts/rebudget.tcl`` reads each pin:

* an input's latest arrival at SS and earliest at FF at the first cell
  inside the pin, against the partition's late or early mean clock arrival,
  as the partition's constraints launch it;
* an output's required time at SS (earliest) and hold requirement at FF
  (latest) at the partition's driver, turned into an output delay against
  the partition's early or late mean arrival and the clock uncertainty
  (30 ps setup, 10 ps hold). A scan output caught by a lockup latch at the
  top is counted against the latch's closing edge, since it may take data
  until then.

``scripts/rebudget_table.py`` then takes the worst of the four instances,
adds 15 ps to each maximum and takes 10 ps off each minimum, and rounds
outwards to the picosecond. ``make rebudget-bad`` runs the same script with a pin group
that matches no pin and passes only because the script fails
(``rebudget: group tx matches no pin of u_chain0``).

Mean clock arrival at the partitions' registers (func, flat):

==========  ============  ============  ============  ============
corner      u_chain0      u_chain1      u_chain2      u_chain3
==========  ============  ============  ============  ============
SS early    450.2         455.0         449.6         452.2
SS late     522.9         528.0         522.2         524.8
FF early    282.0         285.6         281.4         283.2
FF late     325.0         328.7         324.3         326.1
==========  ============  ============  ============  ============

Outside share, func (ps; first cut and budget as max/min)
---------------------------------------------------------

=======  ======  ==========  =========  ======  ======  ======  =========  ======  ======  ======  ==========
group    dir     first cut   SS max u0  u1      u2      u3      FF min u0  u1      u2      u3      budget
=======  ======  ==========  =========  ======  ======  ======  =========  ======  ======  ======  ==========
rx_      inp     700/0       706.9      702.2   707.7   705.5   11.5       8.0     12.0    10.3    723/-2
cfg_     inp     400/0       211.4      206.6   340.8   336.4   47.2       43.2    65.1    47.8    356/33
ph_      inp     400/0       275.3      268.9   312.1   308.8   67.7       63.6    61.3    59.0    328/49
wl_      inp     400/0       218.5      211.6   249.7   245.7   50.1       48.4    42.4    39.3    265/29
cr_      inp     400/0       234.4      226.4   221.7   216.6   65.4       45.8    71.9    68.9    250/35
scan_    inp     400/0       657.2      654.6   658.2   661.1   529.1      526.8   532.3   534.8   677/250
rst_n    inp     400/0       496.6      492.3   402.9   466.7   238.1      235.2   181.4   214.2   512/171
corr_    out     400/0       20.4       19.7    21.9    8.1     5.5        4.9     13.4    6.8     37/-6
part_    out     400/0       24.6       22.6    17.8    20.2    12.5       11.8    9.6     8.5     40/-2
wl_      out     400/0       10.6       20.2    30.4    39.6    28.5       27.0    36.4    33.9    55/17
cr_      out     400/0       68.6       60.0    80.9    75.2    12.3       11.1    11.0    18.2    96/1
st_      out     400/0       8.2        3.4     43.6    49.9    30.7       29.6    50.1    56.0    65/19
scan_    out     400/0       -60.3      109.3   -66.4   690.0   17.2       90.9    12.0    167.1   705/2
=======  ======  ==========  =========  ======  ======  ======  =========  ======  ======  ======  ==========

Outside share, shift
--------------------

=======  ======  ==========  =========  ======  ======  ======  =========  ======  ======  ======  ==========
group    dir     first cut   SS max u0  u1      u2      u3      FF min u0  u1      u2      u3      budget
=======  ======  ==========  =========  ======  ======  ======  =========  ======  ======  ======  ==========
rx_      inp     3000/0      3056.9     3052.2  3057.7  3055.5  11.5       8.0     12.0    10.3    3073/-2
cfg_     inp     3000/0      211.4      206.6   340.8   336.4   47.2       43.2    65.1    47.8    356/33
ph_      inp     3000/0      275.3      268.9   312.1   308.8   67.7       63.6    61.3    59.0    328/49
wl_      inp     3000/0      218.5      211.6   249.7   245.7   50.1       48.4    42.4    39.3    265/29
cr_      inp     3000/0      234.4      226.4   221.7   216.6   65.4       45.8    71.9    68.9    250/35
scan_    inp     3000/0      5157.2     5154.6  5158.2  5161.1  5029.1     5026.8  5032.3  5034.8  5177/250
rst_n    inp     3000/0      496.6      492.3   402.9   466.7   238.1      235.2   181.4   214.2   512/171
corr_    out     3000/0      20.4       19.7    21.9    8.1     5.5        4.9     13.4    6.8     37/-6
part_    out     3000/0      24.6       22.6    17.8    20.2    12.5       11.8    9.6     8.5     40/-2
wl_      out     3000/0      10.6       20.2    30.4    39.6    28.5       27.0    36.4    33.9    55/17
cr_      out     3000/0      68.6       60.0    80.9    75.2    12.3       11.1    11.0    18.2    96/1
st_      out     3000/0      8.2        3.4     43.6    49.9    30.7       29.6    50.1    56.0    65/19
scan_    out     3000/0      -60.3      109.3   -66.4   3190.0  17.2       90.9    12.0    167.1   3205/2
=======  ======  ==========  =========  ======  ======  ======  =========  ======  ======  ======  ==========

What the figures show
---------------------

* Two first-cut figures were short of the real outside share. The ``rx_``
  inputs arrive up to 707.7 ps after the partition's late mean (700 in the
  first cut), because the top's ``rx`` port budget of 650 ps counts from the
  top's mean arrival and the top's buffer and edge wire come on top. The
  scan outputs of ``u_chain3`` feed the top's ``scan_out`` ports, whose own
  budget leaves the partition only 230 ps after its clock (690.0 ps outside
  against 400). Flat timing met both only because the partition's paths
  were shorter than their budgets allowed; the partition's ECO carried a
  separate 780 ps target for the scan outputs, which is now gone.
* Every other maximum was 40 to 380 ps pessimistic. The outputs, which
  feed spine registers a few microns from the pins, need under 81 ps
  outside, so the partition now has over 850 ps for them.
* Every input's minimum at FF is positive (8 to 72 ps for data, 181 ps for
  the reset, 527 ps for the scan inputs), so the rebuilt partition need
  not keep the hold buffer that the minimum of 0 put behind each input pin
  (``hold21421`` and its like in the paths). The outputs' hold margins
  outside are small (4.9 to 56 ps): the budgets ask the ``corr_``,
  ``part_`` and ``scan_out`` pins to hold up to 6 ps longer than a minimum
  of 0 did, and let the others go sooner.
* The scan inputs' minimum is set to 250 ps, not 516: sign-off's port
  entries need one range that every group narrows, and 250 ps is the lowest
  maximum.

First margins: 40 ps and 25 ps
------------------------------

The first set took 40 ps at SS, sized on the spine's 36 ps move against
the partition pins between cpe_top_final_12 and 13, and 25 ps at FF. A
``make signoff`` from an empty build folder on that set (commit a93e828)
was stopped in the partition's detailed routing, because the partition's
global route had ended 9.9 ps short of hold at ``u_ingress/tone[17]`` and
19.0 ps short of setup (5_1_grt: ``globalroute__timing__hold__ws
-9.86872``, ``RSZ-0064 Unable to repair all hold checks within margin``;
final 7 had +9.5 ps there). The ``rx_`` pins' window is narrow in flat
timing (43.3 ps of setup at SS, 9.2 ps of hold at FF), and 40 plus 25 ps,
with the partition's own 10 ps hold margin, left no room for the pin
registers' paths. The margins were cut to 15 ps and 10 ps, which leave
those paths a few picoseconds either way, and the budgets above are that
second set.

Worst boundary path of one group (cfg, u_chain2, func SS): the pair
register's buffer drives the pins of two partitions on 55 fF, and the
partition's first cell (a hold buffer) takes 210 ps on the 245 ps slew.

.. code-block:: text

   Startpoint: u_spine.u_config_rx.pair_cfg_prb_first[9]$_DFF_P_
   Endpoint: u_chain2/u_ingress/pin_prb_first[1]$_DFF_P_
        2    4.6   61.1   85.3  619.0 v u_spine.u_config_rx.pair_cfg_prb_first[9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        3   14.2   82.3   59.0  677.9 ^ _45849_/Y (INVx3_ASAP7_75t_R)
        2   54.7  244.9   65.4  743.3 ^ place11539/Y (BUFx3_ASAP7_75t_L)
        1    0.6   26.5  210.0  953.3 ^ u_chain2/hold22596/Y (BUFx2_ASAP7_75t_R)
                               1033.3   data arrival time
                                383.4   slack (MET)

The worst path of every group, instance, mode and corner is written to
``boundary_MODE_CORNER.rpt`` beside each session's table.

Not covered
-----------

* The figures are those of one pair of layouts. The partition rebuilt on
  these budgets and the top rebuilt around it are measured again by
  ``make rebudget`` in the release run; a second rebudget was not planned.
* The margin is set by the ``rx_`` window, not by how far a rebuild moves
  boundary paths, which can be more (36 ps for the spine's clock between
  cpe_top_final_12 and 13). The flat checks of each release catch a move
  beyond it.
