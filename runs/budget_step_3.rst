Budget step 3: the ``rx_`` inputs read in the flat frame, and their hold buffers
================================================================================

Two scratch runs on clean_build_11's top (commit 6541d35), with the scripts
of the commit that adds this record: a reading of the final top (run
rx_frame_1) and the budget step's two passes from the skew step's database
(run budget_step_3a). Neither wrote into a build folder of the flow.

rx_frame_1: why the top's reading of the ``rx_`` inputs stood above flat timing
-------------------------------------------------------------------------------

The ``rx_`` ports' input delay counts from a reference register that the
top SDC takes with ``at_mean_arrival``: the register whose clock arrival
lies nearest the mean at every corner of the session. In the flow's top
session that is a spine register, chosen at SS and FF together from the
spine's 3,046 registers, whose mean at SS is 529.6 ps. Flat sign-off takes
it from every register of both levels at its one corner, and the four
partitions' 34,552 registers bring that mean down to 515.4 ps. Read on
clean_build_11's top after the budget step (``5_14_budget.odb``, the final
netlist, with its extraction), the session's reference register was
``u_combiner.part[54]`` at 538.1 ps at SS, and the top's reading of
``u_chain0/rx_data[0]`` was 745.5 ps against make rebudget's 723.2. On the
skew step's database the session had taken ``u_readback.cr_rsp_data[25]``
at 528.7 ps: the clock pass moved the two-corner choice to a register
9.4 ps later at SS, which is the rise of the top's ``rx_`` reading that
runs/clean_build_12.rst left unexplained. The flat mean moved by 0.3 ps.

``top_budget_shares.tcl`` now reads the inputs launched from ports in the
flat frame: less the session's reference register's arrival (late at SS,
early at FF), plus the mean arrival of every register of both levels (the
spine's read in the session, each partition's as its reference times the
latency table's register count). On the same top:

.. code-block:: text

   budget: inputs from ports at slow read 22.7 ps earlier: reference register u_spine.u_combiner.part[54]$_DFF_P_/CLK at 538.1 ps, mean of 37598 registers 515.4 ps (3046 of the spine)
   budget: inputs from ports at fast read 4.5 ps earlier: reference register u_spine.u_combiner.part[54]$_DFF_P_/CLK at 282.7 ps, mean of 37598 registers 278.3 ps (3046 of the spine)

   pin                   flat frame    make rebudget (flat)
   u_chain0/rx_data[0]   722.8         723.2
   u_chain3/rx_data[0]   722.0         722.4
   u_chain1/rx_data[24]  721.2         721.5
   least minimum         12.4          13.0

Flat timing's own reference register on that path clocks at 515.4 ps, the
mean as estimated. The frame reads each maximum 0.3 to 0.4 ps and the least
minimum 0.6 ps under the flat figures.

budget_step_3a: both passes with the ``rx_`` group in
-----------------------------------------------------

Inputs from ports now take the rule of an output over its budget: the
hold buffers of the top on the path come out while the pin's minimum keeps
its 2 ps margin and the path's hold at FF 15 ps, and a hold buffer that
the port drives counts as a chain of single loads. The step was run on six
threads from clean_build_11's ``5_12_skew_vt.odb`` with its extraction.

.. code-block:: text

   top_eco_budget: before the structure pass rx input     max   722.9 ps (budget 723), min    12.4 ps (budget -2)
   top_eco_budget: u_chain0/rx_data[0] 11.9 ps over its margin, hold buffers out for 28.4 ps, 0 cells to SL
   top_eco_budget: 62 cells to resize or swap, 155 hold buffers out, 0 leaves clocked earlier, 2 pins to bypass, 0 pins to delay
   top_eco_budget: 307 nets to route again, every other net keeps its wires
   top_eco_budget: before the clock pass rx input     max   708.6 ps (budget 723), min    12.4 ps (budget -2)
   top_eco_budget: before the clock pass, 16 pins within the margins of a budget or beyond it
   top_eco_budget: 6 cells to resize or swap, 3 hold buffers out, 2 leaves clocked earlier, 0 pins to bypass, 1 pins to delay
   top_eco_budget: 32 nets to route again, every other net keeps its wires

The structure pass took one hold buffer out of each of 30 ``rx_`` paths
(10 into ``u_chain0``, 11 into ``u_chain1``, 9 into ``u_chain3``), beside
the 125 of the outputs as before, and routed in 18 minutes; the clock pass
dropped the same two balance pads as clean_build_11 and gave five
launching registers their SL twin. Detailed routing of both ended with no
violation. The flow's reading of the clock pass's extraction (not the
final database; make rebudget's flat reading is the check):

.. code-block:: text

   top_budget_report: final rx input     max   708.5 ps (budget 723), min    12.5 ps (budget -2)
   top_budget_report: final cfg input    max   344.1 ps (budget 356), min    50.6 ps (budget 33)
   top_budget_report: final reset input  max   494.0 ps (budget 512), min   181.5 ps (budget 171)
   top_budget_report: final corr output  max    29.1 ps (budget 37), min     2.4 ps (budget -6)
   top_budget_report: final part output  max    27.8 ps (budget 40), min     1.4 ps (budget -2)
   top_budget_report: final st output    max    55.7 ps (budget 65), min    25.7 ps (budget 19)
   top_budget_report: final, 0 pins within the margins of a budget or beyond it

The VT trim, the final stages and sign-off were not run on this database;
the flow's run of the commit is recorded apart.
