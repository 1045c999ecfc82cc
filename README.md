# Almaty-CPE

Almaty-CPE is the dual-panel common-phase tracker and joint combiner of an FR2
handset modem, built in ASAP7 for 1.0 GHz. Each of its four receive chains is
a hardened `cpe_chain` partition that correlates the PT-RS tones against the
stored channel, derotates the data tones, applies two-layer combining weights
and accumulates a per-PRB covariance of the residual. The `cpe_top` spine
between them tracks both panels' phases in a coupled second-order loop, adds
the chains' partials into two layers and carries the host ports.

![cpe_top floorplan](runs/cpe_top_final_13_floorplan.png)

*cpe_top_final_13, 341.1 x 380.7 um: the four partitions with their six RAMs
each, the spine's cells between them, and the clock (yellow) from the `clk`
port up the trunk to the centre, through four branches to the partition pins
and to the spine's root. Drawn by `make -C flow top-floorplan-picture`.*

## Status

The RTL is frozen at commit d1a0706. The last layouts signed off at both
levels are cpe_chain_final_7 and cpe_top_final_13 (`SIGNOFF PASS`, 27 and 29
checks, lock included; every project check passed), built stage by stage in
a kept build folder with the partition's first-cut port budgets. Their
figures are in `runs/earlier_figures.rst`.

The partition's port budgets have since been rebudgeted from flat timing of
those layouts (run partition_rebudget_1), the RAM clock pins run ahead of the flops
by 30 ps instead of 40, and `make signoff` now also writes and reads back the
hand-off views and the flat reports. On that flow the design is **not signed
off**:

| run | commit | cpe_chain | cpe_top |
|---|---|---|---|
| clean_build_3: `make signoff` from an empty build folder | 9edc77d | FAIL, hold -0.4 ps at FF on one RAM input (27 other checks pass) | FAIL on `levels` only: setup +12.7 ps, hold +12.8 ps, skew 61.3 ps, drop 1.58% |
| clean_build_4: the same build folder, restarted at the partition's ECO | 169c933 | **SIGNOFF PASS**, 28 checks: setup +2.4 ps, hold +2.8 ps, utilization 56.24%, 27,154 um2 | FAIL, setup -0.6 ps at SS on one spine CORDIC path; hold +12.6 ps, skew 74.6 ps |

The partition's miss in clean_build_3 came from its ECO's full reroute after
a hold repair to 8 ps; the ECO now repairs hold to 15 ps, and clean_build_4's
partition passes. The top's miss in clean_build_4 is a path that the top's
last step read at +6.2 ps on the flow's extraction and sign-off at -0.6 ps.
On clean_build_4's pair the project's flat checks also miss: setup -0.6 ps
(the same path), hold -0.6 ps at FF on a partition output into the spine,
and clock skew 113.6 ps at SS, set by a partition RAM whose clock advance
routing grew to 54.7 ps and the ECO trimmed by one pad only. Every miss
stands in `signoff/pending`, and the records give the figures of each stage.

## Open

- No `make signoff` from an empty build folder has passed on the current
  flow, so release 1.0 is not made, and the second empty-folder run that
  would show the verdicts repeat has not run. Two clones of 9edc77d gave the
  same figures at every partition stage up to the top's clock tree.
- cpe_top setup at SS: -0.6 ps in clean_build_4 (above); a sizing or
  useful-skew step against sign-off's extraction is not written.
- Each top ECO round routes every data wire again and moves the worst paths
  by 25 to 55 ps; an attempt to route only the changed nets stopped on 229
  markers in the spine's hold-buffer strip (run cpe_top_eco_incremental_1).
- The partition budgets' margin (15 ps at SS, 10 ps at FF) is set by the
  ingress pins' narrow flat window, and the top rebuilt in clean_build_4
  moved the `wl_`, `cfg_` and `ph_` inputs' outside share by 25 to 72 ps,
  beyond their budgets (the partition had room, so flat setup held there).
- The hand-off views of clean_build_4 read back exactly (pins, and the top's
  worst slacks from its views equal sign-off's); that pair is not signed off.
- Sign-off's DRC draws a sample of the top's windows (273 of 1365 on
  cpe_top_final_13).
- The Liberty views list VDD and VSS as plain input pins, not supply pins.
- The standing-alone SDCs of the partition and the TT files of both levels
  are written but not timed back.
- CI takes 15 to 19 minutes on its own machine (909 to 1132 s in the last
  four landings); a dry run on this machine beside flow runs took 25 to 33.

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
