# Almaty-CPE

Almaty-CPE is the dual-panel common-phase tracker and joint combiner of an FR2
handset modem, built in ASAP7 for 1.0 GHz. Each of its four receive chains is
a hardened `cpe_chain` partition that correlates the PT-RS tones against the
stored channel, derotates the data tones, applies two-layer combining weights
and accumulates a per-PRB covariance of the residual. The `cpe_top` spine
between them tracks both panels' phases in a coupled second-order loop, adds
the chains' partials into two layers and carries the host ports.

![cpe_top floorplan](runs/clean_build_6_floorplan.png)

*cpe_top of run clean_build_6, 341.1 x 380.7 um: the four partitions with
their six RAMs each, the spine's cells between them, and the clock (yellow)
from the `clk` port up the trunk to the centre, through four branches to the
partition pins and to the spine's root. Drawn by `make -C flow
top-floorplan-picture`.*

## Status

The design is **not signed off**, and release 1.0 is not made. The last
`make signoff` from empty build folders (run clean_build_6, two clones, the
stages on the content of commit 8962066, the same figures in both) signed
off the partition and missed top setup by 24.6 ps on one path: the reset
input `rst_n` into the first stage of its synchroniser, whose `func` budget
the flow did not see (Open). Flat clock skew, the miss of clean_build_5,
now passes. The table gives clean_build_6's figures. The RTL is frozen at
commit d1a0706.

| target (Specification) | limit | figure | result |
|---|---|---|---|
| setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty, both modes | 0 ps | partition +8.2 ps; top **-24.6 ps** (`rst_n` into its synchroniser, `func`), next endpoint +5.6 ps (`u_vector` x[120] to x[99]); flat -24.6 ps (the same path), next +5.3 ps (`rx2_data[17]` into `u_chain2`) | **missed** |
| hold at SS and FF, 10 ps uncertainty | 0 ps | partition +9.2 ps (FF), top +17.7 ps (FF); flat +9.2 ps (SS +18.0 ps) (FF) | met |
| port budgets: ingress 650 ps, combined output 450 ps, weight load and readback 500 ps, AHB-Lite 800 ps | as given | sign-off port timing and skew at port registers (partition port skew 13.3 ps, top 33.5 ps) | met |
| partition outline, M1 to M6 | aspect 1.2, 54% utilization | 148.4 x 178.2 um, aspect 1.2009, 56.30% (54 +/- 3) | met |
| partition area (goal) | 28,900 um2 | 27,154 um2 | met |
| top area (goal), routing to M7, M8 and M9 for power | 137,500 um2, channels 12 um | 129,865 um2, channels 9.976 um | met |
| SLVT share | 25% of cells | 18.50% flat (partition 18.67%, top 17.13%) | met |
| flat clock insertion, every flop and RAM clock pin | 600 ps | 570.7 ps SS, 353.3 ps FF | met |
| flat clock skew | 100 ps | 76.8 ps SS, 56.4 ps FF | met |
| hold buffers | 10% of cell area | 7.19% flat (partition 7.04%, top 8.41%) | met |
| static drop, shared by both levels | 3% per rail (top 2%) | 2.34% worst, VDD at `u_chain1` (top 1.58%, partition 0.76%) | met |
| sign-off: DRC, LVS, equivalence, crossings, electrical, power grid | `SIGNOFF PASS` | partition `SIGNOFF PASS` (28 checks); top `SIGNOFF FAIL` on `slack` alone, its other 28 checks pass; DRC 0 in 273 of the top's 1365 windows | **missed** |
| scan shift through every chain, four-state reset run | pass | 8 chains of the partition and 9 of the top shift as stitched; no unknown control output after reset | met |

The figures come from clone `rd` of run clean_build_6 (record
`runs/clean_build_6.rst`); clone `re` gave the same verdicts and figures.
Flat figures rest on the RAMs' typical-only Liberty where a path or clock
pin touches a RAM, so those are estimates.

Figures of earlier layouts, and the records of every run, are in `runs/`
(`runs/earlier_figures.rst`, `runs/runs.csv`).

## Open

- Top setup at SS in `func`, -24.6 ps: `rst_n` has a 500 ps budget into
  the first stage of its synchroniser, counted from the ideal edge, and
  the path carries six hold buffers that serve the `shift` hold of the
  reset bypass on the same trunk (the endpoint itself has 170.9 ps of hold
  slack at FF). The flow's SDC left that budget to sign-off, so no repair
  saw it. The flow's SDC now carries it (a virtual clock at the ideal edge
  and a 1 ns bound without latency into that pin), which, timed on
  clean_build_6's final database, reads sign-off's -24.6 ps; it has not
  yet been through the flow.
- No `make signoff` from an empty build folder has passed on one commit,
  so release 1.0 waits: clean_build_6 fails on the path above.
- Each top ECO round still routes every data wire again. Since commit
  72cdd20 the legalizer moves only new and resized cells, so clock wires
  stay (the partition's RAM clock trim now holds to 1 ps on the final
  layout), but the top's second round started 57.8 ps short of setup
  after the first had repaired to a 20 ps margin, and the VT step closed
  the difference. Routing only the changed nets stopped on 229 markers in
  the spine's hold-buffer strip (run cpe_top_eco_incremental_1).
- The partition ECO repairs slew 30% below the limit because its full
  reroute moves net capacitance by up to 68% (clean_build_6 record).
- Hold across the partition boundary read on the partition's Liberty views
  is optimistic by up to 14 ps at FF (one clock-to-output arc per corner,
  from the late clock); the top keeps 30 ps of hold margin against them,
  and the flat report is the one to read (Integration notes).
- The partition budgets' margin (15 ps at SS, 10 ps at FF) is set by the
  ingress pins' flat window, and a top rebuild moved the `wl_`, `cfg_` and
  `ph_` outside shares by 25 to 72 ps beyond their budgets (clean_build_4).
- Sign-off's DRC draws a sample of the top's windows (273 of 1365).
- The Liberty views list VDD and VSS as plain input pins, not supply pins.
  The standing-alone SDCs of the partition and the TT files of both levels
  are written but not timed back.
- CI took 1,437 s at the last landing (target about 20 minutes); the
  partition's gates and both early runs go side by side after global
  placement, and the critical path is the partition's synthesis,
  placement and views ahead of the top's synthesis.

## Tools

The project needs the tools of the machine image: Verilator, Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`) with the ASAP7
platform, Icarus Verilog, KLayout, Python 3, and the `signoff` command, which
is the project's sign-off. Only a `SIGNOFF PASS` from `signoff` counts as
signed off.

## Use

```
make bench        # the seven bench runs in Verilator (about 25 s)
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
