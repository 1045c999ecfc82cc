# Almaty-CPE

Almaty-CPE is the dual-panel common-phase tracker and joint combiner of an FR2
handset modem. Each of its four receive chains (two antenna panels, two
polarizations) is a hardened `cpe_chain` partition that correlates the PT-RS
tones against the stored channel, derotates the data tones, applies two-layer
combining weights and accumulates a per-PRB covariance of the residual. The
`cpe_top` spine sums the correlations of each panel, tracks both panel phases
in a coupled second-order loop, adds the four chains' partials into two layers
and carries the AHB-Lite, weight-load and covariance-readback ports. It is
built in ASAP7 for 1.0 GHz.

![cpe_top final 13, merged GDS](runs/cpe_top_final_13.png)

## Status

The RTL of both levels is complete at full size and frozen at commit
d1a0706 (see the Specification, RTL freeze).

**Partition, current floorplan: signed off.** The partition core is
148.4 x 178.2 um, so that the final layout meets the specification's 54%
utilization (55.69% final). Each scan chain now ends on the scan flop
nearest its `scan_out` pin (23 um), which shortened the partition's arc
from `clk` to `scan_out[1]` from 605 to 452 ps at SS. `signoff run
signoff/cpe_chain.toml` ended in `SIGNOFF PASS cpe_chain: 27 passed`, lock
included, on run cpe_chain_final_7 (checkout at commit 19a6c98, flow files
of bc459ab), in both modes at SS, TT and FF.

**Top, current floorplan (341.1 x 380.7 um die): signed off.** `signoff run
signoff/cpe_top.toml` ended in `SIGNOFF PASS cpe_top: 29 passed`, lock
included, on run cpe_top_final_13 (commit f23dabe; flow files of 19a6c98),
in both modes at SS, TT and FF, with the partition of cpe_chain_final_7.
The spine's clock now stands with the partitions' flops (311 ps after the
partition pins, against 347 ps in cpe_top_final_12), and every project
check passes on these layouts, the flat timing and flat clock-skew checks
included, which missed on cpe_top_final_12.

**Earlier layouts.** cpe_top_final_12 with cpe_chain_final_5 (this
floorplan) and cpe_top_final_7 with cpe_chain_final_4 (the 144.0 x
172.8 um partition) were signed off too; their records stay in `runs/`.
`make signoff` from an empty build folder on commit f0e6e1a, the last of
the earlier floorplan, did not reproduce cpe_top_final_7 (run
clean_build_1); on commit 3bc6cd8 it rebuilt cpe_chain_final_5 and
cpe_top_final_12 bit for bit (run clean_build_2).

Figures of the current layouts (cpe_chain_final_7 and cpe_top_final_13):

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| sign-off, cpe_chain | SIGNOFF PASS | PASS, 27 checks | cpe_chain_final_7 |
| setup and hold, cpe_chain, both modes | met at SS, TT, FF | setup +6.5 ps (SS), hold +4.7 ps (FF) | cpe_chain_final_7 |
| partition utilization and aspect, final (`make check-outline`, partition half) | 54% (+/- 3), 1.2 | 55.69%, 1.2009 | cpe_chain_final_7 |
| scan shift, partition (`make check-scan`, partition half) | all chains shift | 8 of 8 | cpe_chain_final_7 |
| static drop inside the partition, with the RAM powers | 1% | 0.60% (VDD), 0.55% (VSS) | cpe_chain_final_7 |
| clock slew, cpe_chain | 60 ps at TT | 43.6 ps | cpe_chain_final_7 |
| hold buffers, cpe_chain (own report) | under 10% of cell area | 7,752, 5.6% | cpe_chain_final_7 |
| SLVT, cpe_chain (own report) | at most 25% of cells (flat) | 19.1% | cpe_chain_final_7 |
| sign-off, cpe_top | SIGNOFF PASS | PASS, 29 checks | cpe_top_final_13 |
| setup and hold, cpe_top, both modes | met at SS, TT, FF | setup +4.6 ps (func SS), hold +7.7 ps (FF) | cpe_top_final_13 |
| static drop in the top, partitions counted | 2% | 1.58% (VDD), 1.49% (VSS) | cpe_top_final_13 |
| top clock at SS (sign-off `clocks`) | port skew 50 ps | latency 495.7 ps, skew 66.6 ps, port skew 13.0 ps | cpe_top_final_13 |
| clock slew, cpe_top | 60 ps at TT | 33.2 ps | cpe_top_final_13 |
| flat setup and hold, both modes (`make check-flat-timing`) | met at SS and FF | setup +4.6 ps (func SS), hold +14.6 ps (SS), +3.1 ps (FF) | cpe_top_final_13 with cpe_chain_final_7 |
| flat clock insertion and skew (`make check-clock-tree`) | 600 ps, 100 ps | SS 572.2 ps, 93.1 ps; FF 356.5 ps, 65.6 ps | same |
| hold buffers, flat (`make check-hold-buffers`) | under 10% of cell area | 5.50% (top 4.45%, 2,809 buffers) | same |
| SLVT share, flat (`make check-vt-mix`) | at most 25% of cells | 19.06% | same |
| static drop shared, per rail (`make check-ir-shared`) | 3% | 2.18% worst | same |
| channels (`make check-outline`) | at most 12 um | 9.976 um between pairs | cpe_top_final_13 |
| scan shift, top (`make check-scan`, top half) | all chains shift | 9 of 9 | cpe_top_final_13 |
| four-state simulation after reset (`make check-xprop`) | no unknown control output | pass | RTL |

Figures of the previous floorplan (cpe_top_final_7 with cpe_chain_final_4;
function and bench figures do not depend on the floorplan):

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| throughput, tones per chain per cycle | at least 0.99 | 0.9987 | bench `workload` |
| bench runs | all pass | 7 of 7, 20 s | `make bench` |
| mutants caught, cpe_top | 26 of 30, control 14 of 20 | 30 of 30, 18 of 20 | `signoff --only mutants` |
| mutants caught, cpe_chain | 26 of 30, control 14 of 20 | 28 of 30, 19 of 20 | cpe_chain_final_5 |
| coverage, lines and branches | 90% | 99.7% and 99.3% | cpe_chain_final_4 |
| sign-off, cpe_top | SIGNOFF PASS | PASS, 29 checks | cpe_top_final_7 |
| setup and hold, cpe_top, both modes | met at SS, TT, FF | setup +4.0 ps (SS), hold +17.3 ps (FF) | cpe_top_final_7 |
| static drop in the top, partitions counted | 2% | 1.16% (VDD), 1.40% (VSS) | cpe_top_final_7 |
| clock slew, cpe_top | 60 ps at TT | 28.6 ps | cpe_top_final_7 |
| hold buffers, cpe_top (own report) | under 10% of cell area | 2,790, 4.5% | cpe_top_final_7 |
| flat setup and hold, both modes (`make check-flat-timing`) | met at SS and FF | setup +4.0 ps (func SS), hold +4.4 ps (FF), +15.6 ps (SS) | cpe_top_final_7 with cpe_chain_final_4 |
| flat clock insertion (`make check-clock-tree`) | 600 ps | 543.1 ps (SS), 335.8 ps (FF) | same |
| flat clock skew | 100 ps | 90.1 ps (SS), 60.7 ps (FF) | same |
| hold buffers, flat (`make check-hold-buffers`) | under 10% of cell area | 5.51% | same |
| SLVT share, flat (`make check-vt-mix`) | at most 25% of cells | 14.22% | same |
| partition utilization, final (`make check-outline`) | 54% (+/- 3) | 58.74% (fail) | cpe_chain_final_4 |
| channels (`make check-outline`) | at most 12 um | 10 um between pairs | cpe_top_final_7 |
| static drop shared, per rail (`make check-ir-shared`) | 3% | 1.90% worst | cpe_top_final_7 with cpe_chain_final_4 |
| top clock at SS (sign-off `clocks`) | port skew 50 ps | latency 463.2 ps, skew 75.8 ps, port skew 18.1 ps | cpe_top_final_7 |
| scan shift, every chain (`make check-scan`) | all chains shift | 8 of 8 (partition), 9 of 9 (top) | same |
| four-state simulation after reset (`make check-xprop`) | no unknown control output | pass | RTL |

Open:

- `make signoff` from an empty build folder has not been run on the
  current flow. Its stages ran one after another in this checkout's build
  folder, each from the stage whose inputs had changed (records
  cpe_chain_final_7 and cpe_top_final_13); `make signoff` then ran whole on
  commit b74fcfa over that build folder, found every stage current, and
  exited 0: both sign-off runs `SIGNOFF PASS` (27 and 29 checks), every
  project check passed and every check failed on its broken input. The last
  empty-folder run (clean_build_2) was of commit 3bc6cd8.
- The flat clock skew at SS is 93.1 ps against 100, and it is the
  partition's own: its latest flop against a RAM clock pin that the
  partition's ECO holds up to 45 ps ahead of the flops. Flat hold at FF has
  3.1 ps. Neither has much room for a change to the partition's tree.
- Sign-off's deck ran on 273 of the top's 1365 windows; the others were not
  checked.
- Each top ECO round reroutes every data wire, and its reroute moved the
  worst paths by 25 to 55 ps (cpe_top_final_9 and 10); the last step
  closes what is left with threshold-voltage swaps alone, and sizes that it
  would have changed take the SL flavour of their own size instead.
- The top's hand-off views were written from cpe_top_final_13 (`make
  views`). A scratch OpenROAD session read its LEF (341.104 x 380.72 um,
  465 pins) and its three Liberty files without an error; the Liberty's
  488 pin entries were not compared with the LEF's pins one by one, and no
  level above has instantiated the views.
- The supply-via lookup idiom repeats in `ci_checks.tcl` and
  `broken_variants.tcl` (seven lines).

The cell counts are about twice the customer's estimates: the design needs
them (about 8,700 flops per chain, of which 3,328 are the PT-RS buffer and
1,728 the data FIFO), and they stay within the size ratio of the sign-off
limits. Known weaknesses of the bench are listed in the Verification
document, and the review findings with their tests in the Design review.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `chain/` the partition, `spine/` and `cpe_top.sv` the top, `lib/` clock-gate and synchroniser wrappers, `ram/` RAM wrappers |
| `sim/` | behavioural models of the three RAM macros |
| `model/` | bit-exact reference model |
| `tests/cases/` | bench stimulus and expected results, with their generator |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC of both levels, functional and scan-shift modes |
| `flow/` | OpenROAD-flow-scripts configurations and Tcl hooks |
| `scripts/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, verification, design review, integration notes |
| `runs/` | run records, the run table and layout pictures |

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
make place        # both levels through detailed placement
make implement    # both levels to GDS, the partition's views in between
make signoff      # make implement, then signoff on both levels and the
                  # project's checks (make checks, make checks-bad)
make views        # hand-off views of both levels under build/*/views
```

The test command that CI runs is `make ci` (through `.ci/run`). Each flow
stage is redone only when the content of its inputs changes (checksums under
`build/stamps`). A clock-pin slew check for an SDC that sets
`set_max_transition -clock_path` is not written, because neither SDC sets
it; sign-off's own clock-slew limit applies.
