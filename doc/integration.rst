Integration notes
=================

``cpe_top`` is delivered as one hard block for the FR2 modem's receive path.
It takes the four receive chains' tones from the FFT buffer, removes each
panel's common phase, and sends two combined layers to the demapper. Inside
are four hardened ``cpe_chain`` partitions and a vertical spine of top-level
logic. The block is 341.1 x 380.7 um (release 1.0, run clean_build_7), has one main
clock at 1.0 GHz, one fabric clock for its AHB-Lite registers, and a single supply. Its ports and
registers are defined in the Interface document.

Figures that rest on the RAMs' typical-only Liberty are marked as estimates
below. These are the slack of paths that start or end at a RAM, the clock
arrival and hold at RAM pins, and the RAMs' power.

Deliverables
------------

=============================  ===================  ===================  =======================
view                           levels               corners or modes     file under ``views/``
=============================  ===================  ===================  =======================
GDS                            ``cpe_chain``,       one                  ``LEVEL.gds``
                               ``cpe_top``
                               (partitions merged)
LEF abstract                   both                 one                  ``LEVEL.lef``
Liberty                        both                 SS, TT, FF           ``LEVEL_slow.lib`` ...
Verilog netlist, final         both                 one                  ``LEVEL.v``
SPEF                           both                 one extraction       ``LEVEL.spef``
SDC, standing alone            both                 each mode at SS,     ``LEVEL_func_ss.sdc``
                                                    TT and FF            ...
SDC of the project             both                 both modes           ``LEVEL.sdc``
flat timing and clock latency  flat                 each mode at SS, FF  ``flat/``
=============================  ===================  ===================  =======================

``make views`` builds both levels to GDS, collects the views under
``build/cpe_chain/views`` and ``build/cpe_top/views``, and reads them back
(below). ASAP7 has one set of extraction rules, so one SPEF serves every
corner. Each Liberty view is written in a session with only its own corner
loaded, so that the fast view keeps the fast clock-to-output, and without
the inputs' driving cells, so that no arc carries the clock port's driver:
the partition's from its SDC without them, the top's from its func SDC
with ``set_drive 0`` on every input. The Liberty views list VDD and VSS as
plain input pins rather than as supply pins.

A Liberty view carries one clock-to-output arc per corner, written from the
partition's late clock without derates; the level that reads it derates the
arc as a cell. Hold from a partition output read on the views is therefore
optimistic by the partition's own early-to-late clock spread and by the clock
pin's slew in place. On clean_build_4's pair, ``u_chain1/part_l0_re[5]`` into
``u_spine.u_combiner.part[131]`` arrived at 351.1 ps at FF on the views and
at 337.2 ps in flat timing (hold +13.4 ps against -0.6 ps); alone, the
partition's clock reaches that flop at 166.7 ps early and 191.6 ps late at
FF. The top keeps 30 ps of hold margin against its views for this (flow
setting ``TOP_ECO_HOLD_MARGIN``; 15 ps when the flow reads the budget
models instead), and the flat report in ``flat/`` is the one
to read for hold across the partition boundary. Whether the block is signed
off, and the measured figures, are stated in the README and the run records.

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

The last step of ``make views`` reads the views as an integrator would, in a
fresh ``sta`` session for each check with only the kit's cell and RAM
libraries and the views loaded (``scripts/views_readback.tcl``):

* For each level it compares the LEF pins, the Liberty pins and the netlist
  ports name by name. The top has 463 signal pins in all three. The LEF
  adds VDD and VSS (465 pins), and the Liberty lists those two and 23 bus
  entries beside their bits (488 entries).
* It times the top from its netlist, its SPEF, the partition's Liberty
  views and the standing-alone SDC, in both modes at SS and FF, and
  compares the worst setup and hold slack with the sign-off run's. It fails
  if they differ by more than 1 ps. In release 1.0 (run clean_build_7) all
  eight agreed to 0.000 ps.

``make -C flow views-check-bad`` runs the same script on a LEF with one pin
renamed, an SDC with one budget changed and a SPEF without one net, and
passes only when each of them fails. The partition's own SDCs and the TT
files are written but not timed back.

Clocks and resets
-----------------

=============  ==========================  ==================  ==============================================
port           timing                      edge                notes
=============  ==========================  ==================  ==============================================
``clk``        1.0 GHz                     south end of spine  mean insertion to the top's registers 495.9 ps
                                                               at SS and 299.6 ps at FF, latest flop 570.7 ps
                                                               at SS, flat (clean_build_7; plan 380 ps)
``rst_n``      asserted asynchronously     south end of spine  released through a synchroniser inside
``hclk``       500 MHz, asynchronous to    north end           small tree at the north end
               ``clk``
``hresetn``    synchronous to ``hclk``     north end           must be released synchronously, as
                                                               AHB-Lite requires
``test_mode``  static                      north end           0 in functional operation
=============  ==========================  ==================  ==============================================

Each reset's minimum length, and what a reset of one domain alone does, are
given in the Interface document, section Resets. The two resets may be
applied alone or together.

Port timing
-----------

The budgets are counted from the mean clock arrival at the block's registers,
not from the clock port. The chip's registers that talk to these ports must
therefore be clocked at the block's mean insertion, which the Liberty views
carry as the clock-to-output and setup of each port. Minimum delays are 0.
Each input is driven by a ``BUFx2_ASAP7_75t_R`` and each output loaded with
5 fF.

In the project's SDC the reference is a register clock pin near the mean
(``-reference_pin``), found on the layout by sign-off's helper. The
standing-alone SDC in the views writes that arrival as a number instead, in
one file for each mode and corner, because it differs by corner (495.7 ps
at SS, 371.1 ps at TT, 299.6 ps at FF in release 1.0, run clean_build_7,
the mean of the registers). Under OCV derates a ``-max`` delay counts from the reference's
late arrival and a ``-min`` delay from its early one, so each file adds the
late arrival to every input's maximum, the early one to every minimum, and
takes them from the outputs' delays. The head of each file gives the mean,
the reference register and both arrivals. An integrator who times the
block's own netlist reads the file of the corner in hand. One who places
the block times it from its Liberty views, whose arcs give each port's setup
and clock-to-output from the clock port.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 28

   * - ports
     - clock
     - input delay
     - output delay
     - reference
   * - ``rx0_*`` to ``rx3_*``
     - ``clk``
     - 650 ps
     -
     - mean ``clk`` arrival at the registers
   * - ``cmb_*``
     - ``clk``
     -
     - 450 ps
     - mean ``clk`` arrival at the registers
   * - ``wl_*``, ``cr_*``
     - ``clk``
     - 500 ps
     - 500 ps
     - mean ``clk`` arrival at the registers
   * - ``ahb_*``
     - ``hclk``
     - 800 ps
     - 800 ps
     - mean ``hclk`` arrival at the registers
   * - ``rst_n``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``test_mode``,
       ``scan_en``
     - ``clk``
     - 500 ps
     - 500 ps
     - mean ``clk`` arrival at the registers
   * - ``hresetn``, ``scan_in[8]``, ``scan_out[8]``, ``test_mode``,
       ``scan_en``
     - ``hclk``
     - 500 ps
     - 500 ps
     - mean ``hclk`` arrival at the registers
   * - every port in ``shift`` mode
     - both
     - 3.0 ns
     - 3.0 ns
     - as above

The data ports are registered close to their pins, and the port registers are kept
within the sign-off's port-skew window of the mean. The ingress budget assumes
the FFT buffer sits across the die, so 650 ps of the period are spent before
the ``rx`` ports. ``rst_n`` and the crossings between ``clk`` and ``hclk`` are
bounded at 1.0 ns inside the block.

Partition budgets
-----------------

The four ``cpe_chain`` instances share one set of port budgets, which the
partition's SDC holds and its sign-off settings repeat. They were read once
from flat timing of both levels on sign-off's extraction (cpe_top_final_13
with cpe_chain_final_7, run record partition_rebudget_1): the worst outside
share of the four instances at each pin group, plus 15 ps at SS for the
maxima and less 10 ps at FF for the minima. The derivation is in the
Specification, section Partition ports.

==========  =========  =============  =============  ================  ==============
pin group   direction  func, SS max   func, FF min   ``func`` budget   ``shift``
                       measured (ps)  measured (ps)  max / min         max / min
==========  =========  =============  =============  ================  ==============
``rx_``     input      707.7          8.0            723 / -2          3073 / -2
``cfg_``    input      340.8          43.2           356 / 33          356 / 33
``ph_``     input      312.1          59.0           328 / 49          328 / 49
``wl_``     input      249.7          39.3           265 / 29          265 / 29
``cr_``     input      234.4          45.8           250 / 35          250 / 35
``scan_``   input      661.1          526.8          677 / 250         5177 / 250
``rst_n``   input      496.6          181.4          512 / 171         512 / 171
``corr_``   output     21.9           4.9            37 / -6           37 / -6
``part_``   output     24.6           8.5            40 / -2           40 / -2
``wl_``     output     39.6           27.0           55 / 17           55 / 17
``cr_``     output     80.9           11.0           96 / 1            96 / 1
``st_``     output     49.9           29.6           65 / 19           65 / 19
``scan_``   output     690.0          12.0           705 / 2           3205 / 2
==========  =========  =============  =============  ================  ==============

The ``shift`` figures differ only where the period enters: the ``rx``
ports' own 3 ns budget, the lockup latches, which open half a period late,
and the top's ``scan_out`` ports. ``make rebudget`` reads the same figures
from any pair of final layouts, and the release run does so on its own.

On release 1.0's own layouts (run clean_build_7) every measured minimum
stands above its budget, but eight maxima exceed the budgets above: ``rx_``
732.4 ps (9.4 over), ``cfg_`` 394.9 (38.9), ``ph_`` 371.3 (43.3), ``wl_``
inputs 308.7 (43.7), ``cr_`` inputs 256.2 (6.2), ``rst_n`` 565.4 (53.4),
``cr_`` outputs 97.1 (1.1) and ``st_`` outputs 76.1 (11.1). Flat timing of
that pair passes in both modes at SS and FF, so the partition's paths
behind those pins have the room, but the 15 ps margin is smaller than what
a new top layout moves the outside shares (16 to 69 ps between
cpe_top_final_13 and release 1.0). The budgets serve the partition's own
sign-off; across the boundary the flat reports in ``flat/`` are the bound.

Floorplan and surroundings
--------------------------

The block is 341.1 x 380.7 um (release 1.0, run clean_build_7). The spine runs
north to south through its middle, with panel A's chains north and panel B's
south.

=====================  ========================================================
edge                   ports
=====================  ========================================================
west                   ``rx0_*`` beside ``u_chain0``, ``rx2_*`` beside
                       ``u_chain2``, each at the south end of its partition
east                   ``rx1_*`` beside ``u_chain1``, ``rx3_*`` beside
                       ``u_chain3``, each at the south end of its partition
south end of spine     ``clk``, ``rst_n``, ``cmb_*``
north end of spine     ``hclk``, ``hresetn``, ``ahb_*``, ``wl_*``, ``cr_*``,
                       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
=====================  ========================================================

The clock must arrive at the south end of the spine, where the block's trunk
starts. The ingress should come from the west and east, the demapper should
sit to the south, and the host, the channel estimator and the test controller
to the north. The block routes signals on M1 to M7 and uses M8 and M9 for its
power mesh over its whole area, so no chip routing crosses it.

Power
-----

The block has one supply, VDD and VSS, shared by the logic and the RAMs. VDD is
0.7 V nominal, 0.63 V at the SS corner and 0.77 V at FF. The block is fed from
a bump array on M9, with a bump every 40 um for each rail and VDD and VSS
interleaved. The static drop limit is 3% of the supply per rail inside the
block, from the bumps to the cells, shared as 1% inside each partition and 2%
in the top. Any drop ahead of the bumps belongs to the chip. For the analysis
the RAMs draw 3 mW for each 256x64, 5 mW for each 256x128 and 2 mW for each
128x64, 76 mW in all (an estimate). The logic's power and the drop are measured
in the run records.

Scan
----

Scan is full, with nine chains in the top.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ports
     - use
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - chains 0 to 7 on ``clk``, each through a spine segment and then chain i
       of the four partitions, with lockup latches between them
   * - ``scan_in[8]``, ``scan_out[8]``
     - chain 8 on ``hclk``
   * - ``scan_en``
     - shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - 1 in test, bypasses the ``rst_n`` synchroniser

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz.
ASAP7's scan flop has only an inverting output, so the inversion along each
chain follows from the stitched netlist. The chain lengths are recorded with
each netlist in the run records.

Programming
-----------

The registers, the load port and the readback port are described in the
Interface document, sections Registers, Load port and Readback port. A usual
sequence is:

#. After both resets, wait until CFGSTAT shows the copy landed and
   ``cr_req_ready`` is high.
#. With CTRL.ENABLE at 0, write PTRS (P), PRBMAP, LOOP and THRESH. While every
   chain is disabled they take effect as soon as the copy lands.
#. Load each chain's channel words (``wl_addr[10:8]`` = 0) and weight banks
   (1 to 4), and send a channel commit (5) after the last channel word.
#. Wait until CFGSTAT shows the writes landed, then write CTRL.ENABLE with the
   chains to run. Each chain starts at its first tone after a gap in
   ``rxN_valid``.
#. At each DMRS occasion, load the new weights and channel words, with a
   commit after each chain's channel words. Update both chains of a panel
   between the same two symbols. Send weights ahead of channel words, since a
   channel word that waits for its chain's channel window holds up the port
   behind it.
#. Read covariance rows with ``cr_req_*``. A row is cleared when it is read.
#. To change P or the PRB map, disable the chains, write the change, wait for
   CFGSTAT, and enable them again.

STATUS, DROPCNT and LATECNT report dropped symbols, late chains and coasting
panels. A STATUS bit is cleared by writing 1 to it.
