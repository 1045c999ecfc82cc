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

![cpe_top final 7, merged GDS](runs/cpe_top_final_7.png)

## Status

The RTL of both levels is complete at full size and frozen at commit
d1a0706 (see the Specification, RTL freeze).

**Partition, current floorplan: signed off.** The partition core is now
148.4 x 178.2 um (it was 144.0 x 172.8 um), so that the final layout meets
the specification's 54% utilization: 55.92% final, 51.9% placed. The
partition was built from an empty build folder by `make` on commit 3d05834,
and `signoff run signoff/cpe_chain.toml` ended in `SIGNOFF PASS` on run
cpe_chain_final_5 (commit 15483e7 for the run, the same flow files), in
both modes at SS, TT and FF.

**Top, current floorplan (341.1 x 380.7 um die): not closed.** Run
cpe_top_final_8 stopped in the ECO: its first round's rerouted clock left a
useful-skew pad at 864 ps of delay, and `scan_out[1]` stood at -8.5 ps after
that round's repair (the partition's long scan-out arc; see the record). No
sign-off run and none of the project's checks ran on this floorplan. It
stands in `signoff/pending` as a project row.

**Previous floorplan.** The top was signed off on the 144.0 x 172.8 um
partition: `SIGNOFF PASS` on cpe_top_final_7 (commit dc43944) with
cpe_chain_final_4 (commit efc2db7); figures in the second table below.
`make signoff` from an empty build folder on commit f0e6e1a, the last of
that floorplan, did not reproduce them: the partition came out different,
and the top's ECO left -69.7 ps and stopped in its threshold-voltage step
(run clean_build_1). Those passes stand for their databases only.

Figures of the current floorplan (partition, cpe_chain_final_5):

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| sign-off, cpe_chain | SIGNOFF PASS | PASS | cpe_chain_final_5 |
| setup and hold, cpe_chain, both modes | met at SS, TT, FF | setup +6.3 ps (SS), hold +4.5 ps (FF, own report) | cpe_chain_final_5 |
| partition utilization and aspect, final (`make check-outline`, partition half) | 54% (+/- 3), 1.2 | 55.92%, 1.2009 | cpe_chain_final_5 |
| scan shift, partition (`make check-scan`, partition half) | all chains shift | 8 of 8 | cpe_chain_final_5 |
| partition utilization, placed (CI floorplan check) | 54% (+/- 3) | 51.9% | cpe_chain_final_5 |
| static drop inside the partition, with the RAM powers | 1% | 0.73% (VDD), 0.56% (VSS) | cpe_chain_final_5 |
| clock slew, cpe_chain | 60 ps at TT | 48.0 ps | cpe_chain_final_5 |
| hold buffers, cpe_chain (own report) | under 10% of cell area | 7,994, 5.8% | cpe_chain_final_5 |
| SLVT, cpe_chain (own report) | at most 25% of cells (flat) | 19.1% | cpe_chain_final_5 |
| sign-off, cpe_top | SIGNOFF PASS | not run on this floorplan | cpe_top_final_8 |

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

- The top on the current floorplan: the ECO's rerouting of every data wire
  has twice left one net far off (a 250 um detour on `cr_rsp_data[57]` in
  clean_build_1; in cpe_top_final_8 a useful-skew pad read 864 ps, fed by
  a clock leaf net that the round rerouted and that the extraction gave no
  parasitics). The cause was traced in neither case.
- The partition's scan-out arcs (587 ps from `clk` to `scan_out[1]` at SS,
  a 100 um wire from the chain's last flop) leave the top's path to the
  north end of the spine short. The partition ECO's repair against a tighter
  scan-out delay read the port-buffered nets optimistically and changed
  nothing; a second partition ECO round on its own extraction, as the top
  runs, has not been written.
- `make signoff` has not yet produced a signed-off top from an empty build
  folder (clean_build_1 failed at the previous floorplan; the partition of
  the current one was built from empty and signed off).
- The top's LEF and Liberty views are written (`make -C flow top-abstract`)
  but have not been read back into a level above.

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
