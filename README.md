# Almaty-CPE

Almaty-CPE is the dual-panel common-phase tracker and joint combiner of an FR2
handset modem, built in ASAP7 for 1.0 GHz. Each of its four receive chains is
a hardened `cpe_chain` partition that correlates the PT-RS tones against the
stored channel, derotates the data tones, applies two-layer combining weights
and accumulates a per-PRB covariance of the residual. The `cpe_top` spine
between them tracks both panels' phases in a coupled second-order loop, adds
the chains' partials into two layers and carries the host ports.

![cpe_top floorplan](runs/clean_build_7_floorplan.png)

*cpe_top of run clean_build_7 (release 1.0), 341.1 x 380.7 um: the four
partitions with their six RAMs each, the spine's cells between them, and the
clock (yellow) from the `clk` port up the trunk to the centre, through four
branches to the partition pins and to the spine's root. Drawn by `make -C
flow top-floorplan-picture`.*

## Status

**Release 1.0 is signed off.** It is the design of commit d046b84 (RTL of
commit d1a0706), and it builds from that commit: run clean_build_7, a `make
signoff` of d046b84 from empty build folders in two clones, gave `SIGNOFF
PASS` for `cpe_chain` (28 checks) and for `cpe_top` (29 checks), passed
every project check, and failed every check on its broken input, with the
same logs, verdicts and figures in both clones (record
`runs/clean_build_7.rst`).

**Release 1.1 is signed off.** It is the design of commit c5dcf33, and it
builds from that commit: run clean_build_13, a `make signoff` from an
empty build folder in a fresh clone, gave `SIGNOFF PASS` for `cpe_chain`
(28 checks) and for `cpe_top` (29 checks), passed every project check,
`make rebudget` included, failed every check on its broken input, and
ended with status 0 (record `runs/clean_build_13.rst`). The clone started
at commit 2e54d45 and moved to c5dcf33 while the partition was being
routed, before any stage that reads the files which that commit changes
(the top's budget step and its share reading). It carries RTL that
mends four cases which release 1.0 gets wrong, with a bench case for each (Verification, Late
chains and copies across resets):

- a chain whose symbol misses its release loses that symbol only, where it
  used to stay one symbol behind until disabled;
- a chain hundreds of cycles late no longer opens a window of its own and
  mixes its partials into the other chains' tones;
- with P below 8, a chain that rejoins after a stopped symbol starts in the
  same cycle as the others;
- after `rst_n` alone (or `hresetn` alone) no stale copy of the registers
  lands in the `clk` domain.

The rules are in the Interface (Late and stopped chains; Resets). The flow
of release 1.1 is release 1.0's with five changes: the partition's ECO
keeps hold margins of 6 ps, and 9 ps at RAM inputs, derived from the moves
of release 1.0's ECO round (run partition_eco_margins_1); it ends with
threshold-voltage swaps on its own extraction (`chain_eco_vt.tcl`); the
top's flow ends with a skew step after its VT step (`top_eco_skew.tcl`):
one useful-skew pad on the clock pin of each spine flop still under 3 ps of
setup at SS that has the room, only those clock nets routed again, then the
VT step's trim on the new extraction; a budget step after the skew step
(`top_eco_budget.tcl`, below) brings the partition pins inside their
budgets; and the flow's own static drop analysis is left out (sign-off's
is the drop figure). The top's flow reads
the partition's views with a 30 ps hold margin, as in release 1.0. The
budget models that would hold the top to the partition budgets stay
switched off (`TOP_PARTITION_MODEL`), because run budget_top_1 did not
close on them.

Release 1.1's first layouts, before the budget step, rest on two runs. Run clean_build_9 started from an
empty build folder in a fresh clone at commit 8430a86, and the clone moved
to commit e7cd937 (the trim of the top's VT step) before the top reached
that step; it failed the top's setup by 2.9 ps. Run clean_build_10, `make
signoff` of commit 91aaef5 in a fresh clone, resumed in clean_build_9's
build folder: the partition was not rebuilt in it, and the content stamps
redid the top from its VT step on (records `runs/clean_build_9.rst`,
`runs/clean_build_10.rst`). It gave `SIGNOFF PASS cpe_chain: 28 passed`
(setup +1.9 ps at SS, hold +6.3 ps) and `SIGNOFF PASS cpe_top: 29 passed`
(setup +3.2 ps at SS, hold +20.7 ps). Every project check passed except
`make rebudget`, where five groups of partition pins take more of their
paths than the partition budgets leave outside the partition. Every check
failed on its broken input. The rebudget miss is release 1.0's as well.

Commit 6541d35 added a budget step to the top's flow and gave `SIGNOFF
PASS` at both levels, but `make rebudget` still failed, by 0.2 ps on one
group. The budget step (`top_eco_budget.tcl`,
after the skew step) reads each partition pin's outside share through the
partitions' views and works in two passes on the routed top, each routing
its changed nets alone: a structure pass sizes and buffers the input paths
over their budget, gives the `rst_n` pins of `u_chain0` and `u_chain1` a
buffer of their own off the reset tree's 39-load net, and takes hold
buffers out behind outputs over budget where their minimum has room; a
clock pass clocks the leaves of the `cfg_` launching registers one balance
pad earlier, gives those still over their SL twin, and delays the one pin
under its minimum. Run clean_build_12, `make signoff` of commit 6541d35 in
clean_build_10's build folder (the partition not rebuilt, the top redone
from the budget step on; record `runs/clean_build_12.rst`), gave `SIGNOFF
PASS cpe_chain: 28 passed` (as clean_build_10) and `SIGNOFF PASS cpe_top:
29 passed` (setup +3.1 ps at SS, hold +18.9 ps at FF); every other project
check passed, and every check failed on its broken input. make rebudget
read every group inside its budget (`cfg_` 343.4 ps of 356, `rst_n` 493.2
of 512 and 181.9 over its minimum of 171, `corr_` 29.0 of 37, `part_` 32.2
of 40, `st_` 60.6 of 65 and 33.1 over 19) but the `rx_` inputs, which the
step leaves to flat timing: 723.2 ps against 723 into `u_chain0`, 0.2 ps
over, where clean_build_10 had met it. The development runs are in
`runs/budget_step_2.rst`. Run clean_build_11, a `make signoff` of commit
6541d35 from an empty build folder (started at commit 3d27121 and moved to
6541d35 before the top's skew step, whose inputs that commit leaves as they
were), ended with every verdict, figure and check line equal to
clean_build_12's, the 0.2 ps rebudget miss included (record
`runs/clean_build_11.rst`).

Commit c5dcf33 reads the `rx_` inputs in the flat frame and gives the
budget step a rule for them. Their input delay counts from a reference
register that the top SDC takes with `at_mean_arrival`: in the flow's top
session that is a spine register chosen at SS and FF together, in flat
sign-off the register nearest the mean of all 37,598 registers of both
levels, which the partitions' registers bring 14 ps earlier. The step's
reading of inputs from ports now counts from that flat mean (on
clean_build_11's top it read the `rx_` maxima 0.3 to 0.4 ps under make
rebudget's figures, where the session's own frame had read them 22.3 ps
over; run rx_frame_1), and an `rx_` input over its margin loses a hold
buffer of its port path, as an output over its budget does, where the
pin's minimum and the path's hold at FF keep their margins (record
`runs/budget_step_3.rst`). In run clean_build_13 the structure pass took
one hold buffer out of each of 30 `rx_` paths, and make rebudget read every
group inside its budget: `rx_` 708.7 ps of 723 (least minimum 12.0 ps against
-2), `cfg_` 349.8 of 356, `rst_n` 495.4 of 512 and 182.7 over its
minimum of 171, `corr_` 28.8 of 37, `part_` 32.1 of 40, `st_` 61.7 of 65.

`make -C flow top-budget-report` reads each partition pin's outside share
on the final top through the partitions' views. On clean_build_10's top it
read each partition's mean clock arrival within 0.5 ps of flat timing at SS
and FF, and the maxima of the failing groups 0.6 to 11.8 ps under make
rebudget's flat figures; it does not read the `cr_` outputs (up to 82.9 ps
under) as flat timing does; since commit c5dcf33 it reads the `rx_` inputs
in the flat frame. `make rebudget` remains the check.

The targets, for release 1.0, release 1.1's first layout, the first layout of the budget step and release 1.1:

| target (Specification) | limit | release 1.0 (run clean_build_7, commit d046b84) | release 1.1 first layout (run clean_build_10, commit 91aaef5) | budget step (run clean_build_12, commit 6541d35) | release 1.1 (run clean_build_13, commit c5dcf33) | result (clean_build_13) |
|---|---|---|---|---|---|---|
| setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty, both modes | 0 ps | partition +8.2 ps; top +5.6 ps; flat +5.3 ps | partition +1.9 ps; top +3.2 ps; flat +1.9 ps (the partition's `re_im[29]`) | partition +1.9 ps; top +3.1 ps; flat +1.9 ps | partition +1.9 ps; top +3.1 ps; flat +1.9 ps (the partition's `re_im[29]`) | met |
| hold at SS and FF, 10 ps uncertainty | 0 ps | partition +9.2 ps (FF); top +17.7 ps (FF); flat +9.2 ps (FF), +18.0 ps (SS) | partition +6.3 ps (FF); top +20.7 ps (FF); flat +6.3 ps (FF), +16.2 ps (SS) | partition +6.3 ps (FF); top +18.9 ps (FF); flat +6.3 ps (FF), +15.0 ps (SS) | partition +6.3 ps (FF); top +18.8 ps (FF); flat +6.3 ps (FF), +14.2 ps (SS) | met |
| port budgets: ingress 650 ps, combined output 450 ps, weight load and readback 500 ps, AHB-Lite 800 ps | as given | timed by sign-off; port skew 13.3 ps (partition), 33.5 ps (top) | timed by sign-off; port skew 14.7 ps (partition), 17.7 ps (top) | timed by sign-off | timed by sign-off | met |
| partition outline, M1 to M6 | aspect 1.2, 54% utilization | 148.4 x 178.2 um, aspect 1.2009, 56.30% | the same outline | the same outline | the same outline | met |
| partition area (goal) | 28,900 um2 | 27,154 um2 | 27,154 um2 | 27,154 um2 | 27,154 um2 | met |
| top area (goal), routing to M7, M8 and M9 for power | 137,500 um2, channels 12 um | 129,865 um2, channels 9.976 um | 129,865 um2, channels 9.976 um | 129,865 um2, channels 9.976 um | 129,865 um2, channels 9.976 um | met |
| SLVT share | 25% of cells | 18.50% flat (partition 18.67%, top 17.13%) | 19.02% flat (partition 18.76%, top 20.91%) | 19.06% flat (partition 18.76%, top 21.27%) | 19.06% flat (partition 18.76%, top 21.27%) | met |
| flat clock insertion, every flop and RAM clock pin | 600 ps | 570.7 ps SS, 353.3 ps FF | 573.1 ps SS, 346.4 ps FF | 572.9 ps SS, 346.1 ps FF | 573.0 ps SS, 346.1 ps FF | met |
| flat clock skew | 100 ps | 76.8 ps SS, 56.4 ps FF | 88.3 ps SS, 52.6 ps FF | 88.3 ps SS, 52.7 ps FF | 88.5 ps SS, 52.8 ps FF | met |
| hold buffers | 10% of cell area | 7.19% flat (partition 7.04%, top 8.41%) | 5.88% flat (partition 5.48%, top 9.19%) | 5.86% flat (partition 5.48%, top 8.99%) | 5.85% flat (partition 5.48%, top 8.95%) | met |
| static drop, shared by both levels | 3% per rail (top 2%) | 2.34% worst (top 1.58%, partition 0.76%) | within 3% on every rail (worst 2.40%, VDD at `u_chain1`; top 1.54%, partition 0.85%) | within 3% on every rail (the project check; figures not copied here) | within 3% on every rail (worst 2.40%, VDD at `u_chain1`) | met |
| power, TT, the bench's workload | none | partition 56.73 mW, top 236.94 mW | partition 55.37 mW, top 231.78 mW | partition 55.37 mW, top 231.76 mW | partition 55.37 mW, top 231.75 mW |  |
| sign-off: DRC, LVS, equivalence, crossings, electrical, power grid | `SIGNOFF PASS` | `SIGNOFF PASS` at both levels | `SIGNOFF PASS` at both levels (28 and 29 checks) | `SIGNOFF PASS` at both levels (28 and 29 checks) | `SIGNOFF PASS` at both levels (28 and 29 checks) | met |
| partition port budgets (Partition ports), `make rebudget` | each group's budget | eight groups over | five groups over | `rx_` inputs 723.2 ps against 723 (0.2 ps over); every other group inside | every group inside its budget (`rx_` 708.7 ps of 723, `cfg_` 349.8 of 356, `st_` 61.7 of 65) | met |
| scan shift through every chain, four-state reset run | pass | 8 chains of the partition and 9 of the top shift as stitched; no unknown control output after reset | 8 chains of the partition and 9 of the top shift as stitched; no unknown control output after reset | 8 chains of the partition and 9 of the top shift as stitched; no unknown control output after reset | 8 chains of the partition and 9 of the top shift as stitched; no unknown control output after reset | met |

Figures that rest on the RAMs' typical-only Liberty (paths at a RAM, RAM
clock pins and the skew they set, the RAMs' power) are estimates, and the
flat reports mark them. Figures of earlier layouts, and the records of every
run, are in `runs/` (`runs/earlier_figures.rst`, `runs/runs.csv`).

## Open

- The partition budgets are met with little room on two groups at make
  rebudget's flat reading of release 1.1 (run clean_build_13): the `st_`
  outputs 61.7 ps of 65 and the `cfg_` inputs 349.8 of 356, where the
  budget step's margin is 12 ps on its own reading. The `rx_` reading in
  the flat frame estimates the flat reference register by the mean of
  every register's arrival; it was compared with flat timing on one top
  (run rx_frame_1). The frame proof (`make budget-readback`) has not
  passed (`tb/pending`).
- The budget step's margins (12 ps on a maximum, 2 ps on a minimum) rest on
  one layout's comparison of the top's reading with the flat one (run
  budget_reading_1), and its leaf rule clocks a whole leaf one pad earlier,
  so that other registers on that leaf move too (36 registers in
  clean_build_13). Its tail (route the changed nets, check their wires)
  repeats the skew step's.
- The top is not yet implemented against the partition budgets: on the
  budget models (run budget_top_1) it ended at -24.5 ps of setup and
  -322.7 ps of hold, because the constraints are absolute times taken from
  one scene and are wrong in the other. They must count from the partition's
  clock pin.
- The top's hold margins (30 ps in the ECO on the views, 10 ps at the
  partition pins on the budget models) are not derived from measured moves.
  The hold-buffer census by class, the top ECO's incremental routing, the
  views' early clock-to-output arcs, supply pins in the Liberty views and
  the timing back of the partition and TT hand-off SDCs are not done
  (`runs/release_1_1_work_1.rst`).
- The top's ECO does not converge on its own: each round's reroute of every
  data net takes back what its repair gained (release 1.1: round two ends
  its repair at +15.6 ps and its reroute leaves -23.8 ps; the VT step
  closes to -2.9 ps and the skew step to +3.2 ps, run clean_build_10).
- The skew step's list of registers on port paths repeats a block of the
  ECO rounds (`top_eco.tcl`); it moves into one shared procedure with the
  next change to the rounds, since a change to their script runs them
  again. The top's share reading (`top_budget_shares.tcl`) repeats the
  path reading of make rebudget's script, kept alike by hand.
- The top's setup margin at SS is thin: +3.1 ps at sign-off, with the
  flat clock skew at 88.5 ps of its 100 ps after the skew step's pads
  (run clean_build_13).
- Hold across the partition boundary read on the Liberty views is
  optimistic by up to 14 ps at FF; the flat report is the one to read.
- The partition ECO repairs slew 30% below the limit; sign-off's DRC draws
  273 of the top's 1365 windows.
- The `resets` case `rst-coast-first` (commit b8c160e; Verification,
  Mutants) has run on the RTL (`tb/run.sh` and the sign-off function
  checks of both levels) and on the partition's netlists: run
  clean_build_14, `make signoff` of b8c160e from an empty build folder,
  gave `SIGNOFF PASS cpe_chain: 28 passed` with every gate-level run
  passing, and was stopped in the top's VT step for lack of time (record
  `runs/clean_build_14.rst`). The top's gate-level runs have not run it;
  the last top sign-off, run clean_build_13, is of commit c5dcf33.
- A chain whose last PT-RS tone comes more than 1,576 - P cycles after that
  of the first chain of a window can still open a window of its own: it
  cannot be told from an early start of the next symbol (Interface, Late and
  stopped chains).

`.ci/run` (`make ci`) with an empty HOME, in a fresh clone of commit
c5dcf33, passed with status 0 in 1,084 s.

## Tools

The project needs the tools of the machine image: Verilator, Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`) with the ASAP7
platform, Icarus Verilog, KLayout, Python 3, and the `signoff` command, which
is the project's sign-off. Only a `SIGNOFF PASS` from `signoff` counts as
signed off.

## Use

```
make bench        # the seven bench runs in Verilator (about 30 s)
make ci           # what CI runs: lock, design, bench, coverage and mutants
                  # of both levels, cpe_chain through global placement with
                  # its checks, and the early sign-off of both levels
make implement    # both levels to GDS, the partition's views in between
make signoff      # make implement, sign-off of both levels, the project's
                  # checks and their broken inputs, the hand-off views with
                  # their read-back, and the partition budgets measured again
make views        # hand-off views under build/*/views, read back against
                  # the sign-off run in build/signoff
make rebudget     # partition port budgets from flat timing of the last layouts
make -C flow top-budget-report   # the same shares read on the final top through
                  # the partitions' views (build/cpe_top/budget_shares.tsv)
```

The test command that CI runs is `make ci` (through `.ci/run`). Each flow
stage is redone only when the content of its inputs changes (checksums under
`build/stamps`). The views and the partition budgets are described in the
Integration notes (`doc/integration.rst`).

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `chain/` the partition, `spine/` and `cpe_top.sv` the top, `lib/` and `ram/` wrappers |
| `sim/`, `model/`, `tests/`, `tb/` | RAM models, the reference model, bench stimulus and the testbench |
| `constraints/` | SDC of both levels, functional and scan-shift modes |
| `flow/` | OpenROAD-flow-scripts configurations and Tcl hooks |
| `scripts/`, `mk/` | the project's own checks and reports, and their make targets |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, verification, design review, integration notes |
| `runs/` | run records, the run table and layout pictures |
