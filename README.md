# Almaty-CPE

Almaty-CPE is the dual-panel common-phase tracker and joint combiner of an FR2
handset modem, built in ASAP7 for 1.0 GHz. Each of its four receive chains is
a hardened `cpe_chain` partition that correlates the PT-RS tones against the
stored channel, derotates the data tones, applies two-layer combining weights
and accumulates a per-PRB covariance of the residual. The `cpe_top` spine
between them tracks both panels' phases in a coupled second-order loop, adds
the chains' partials into two layers and carries the host ports.

![cpe_top floorplan](runs/clean_build_5_floorplan.png)

*cpe_top of run clean_build_5, 341.1 x 380.7 um: the four partitions with
their six RAMs each, the spine's cells between them, and the clock (yellow)
from the `clk` port up the trunk to the centre, through four branches to the
partition pins and to the spine's root. Drawn by `make -C flow
top-floorplan-picture`.*

## Status

The design is **not signed off**, and release 1.0 is not made. The last
`make signoff` from empty build folders (run clean_build_5, two clones, the
stages on the content of commit 5c41e6a) signed off the partition and missed
top setup by 2.8 ps; the top's last ECO step was fixed (commit 6bb395d) and
the run restarted at that step in one clone. The table gives the figures of
that pair: the partition from the empty-folder run, the top and the flat
checks from the restart. The RTL is frozen at commit d1a0706.

| target (Specification) | limit | figure | result |
|---|---|---|---|
| setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty, both modes | 0 ps | partition +3.2 ps, top +3.4 ps (sign-off); flat +3.2 ps | met |
| hold at SS and FF, 10 ps uncertainty | 0 ps | partition +2.8 ps (SS), top +13.0 ps (FF); flat +9.1 ps (FF) | met |
| port budgets: ingress 650 ps, combined output 450 ps, weight load and readback 500 ps, AHB-Lite 800 ps | as given | sign-off port timing and skew at port registers (top port skew 18.3 ps) | met |
| partition outline, M1 to M6 | aspect 1.2, 54% utilization | 148.4 x 178.2 um, aspect 1.2009, 56.27% (54 +/- 3) | met |
| partition area (goal) | 28,900 um2 | 27,154 um2 | met |
| top area (goal), routing to M7, M8 and M9 for power | 137,500 um2, channels 12 um | 129,865 um2, channels 9.976 um | met |
| SLVT share | 25% of cells | 18.60% flat (partition 18.68%, top 18.00%) | met |
| flat clock insertion, every flop and RAM clock pin | 600 ps | 568.0 ps SS, 352.3 ps FF | met |
| flat clock skew | 100 ps | **103.2 ps SS**, 61.3 ps FF | **missed** |
| hold buffers | 10% of cell area | 7.24% flat (partition 7.05%, top 8.82%) | met |
| static drop, shared by both levels | 3% per rail (top 2%) | 2.33% worst (top 1.58%, partition 0.75%) | met |
| sign-off: DRC, LVS, equivalence, crossings, electrical, power grid | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks (partition) and 29 (top); DRC 0 in 273 of the top's 1365 windows | met |
| scan shift through every chain, four-state reset run | pass | 8 and 9 chains shift; no unknown control output | met |

The partition's figures come from the empty-folder run, the top's sign-off
and the flat figures from the restart at the top's VT step (runs
clean_build_5, record `runs/clean_build_5.rst`). Flat figures rest on the
RAMs' typical-only Liberty where a path or clock pin touches a RAM, so
those are estimates.

Figures of earlier layouts, and the records of every run, are in `runs/`
(`runs/earlier_figures.rst`, `runs/runs.csv`).

## Open

- Flat clock skew at SS, 103.2 ps of 100: a weight RAM of `u_chain0`,
  which the partition's ECO left 25.8 ps ahead of its flops (bound 35 ps),
  against a flop of `u_chain3` at 568.0 ps. On the partition's final
  extraction three RAMs stand 40 to 52 ps ahead of the flops, where the
  ECO's session had read 15 to 26 ps after padding them: the trim must be
  judged on the routed layout's own extraction. Not written.
- No `make signoff` from an empty build folder has passed on one commit:
  clean_build_5's top missed setup by 2.8 ps as built, and passed only
  after a restart at the fixed VT step (commit 6bb395d). Release 1.0 waits
  for an empty-folder run of the fixed flow, twice.
- The top's VT step chooses swaps with the resizer, whose figures are not
  the database's (it reads nets beside a swapped cell from the global
  route); a second session without the resizer judges them and swaps
  launching flops and useful-skew pads (runs/clean_build_5.rst).
- Each top ECO round routes every data wire again: hold repaired to the
  30 ps margin came back at 13.0 ps at FF after the second round's reroute.
  Routing only the changed nets stopped on 229 markers in the spine's
  hold-buffer strip (run cpe_top_eco_incremental_1).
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
- CI: the partition's gates and both early runs now run side by side after
  global placement; a dry run on this machine beside two flow runs took
  1,495 s, and CI on its own machine took 909 to 1,510 s in the last five
  landings.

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
