# Dardanelle-GBT

Dardanelle-GBT is the histogram-based boosted-tree training engine of an
edge-analytics SoC. It builds the gradient and Hessian histograms of one tree
node at a time from a stream of one record per cycle, forms the sibling
histogram as parent minus child, and reports the best split of both children
to the chip's RV32 tree builder over a register ring. It is hardened as one
flat ASAP7 block at 937.5 ps (1.0667 GHz) with eight SRAM macros: one
`fakeregfile_128x64` bank per histogram lane (`LANES` = 6) and two
`fakeram7_256x256` parent banks.

<img src="runs/layout_units.png" width="640" alt="release database, cells coloured by unit, with the eight SRAM banks outlined">

Both releases are signed off on databases that a clean checkout rebuilds with the
same cells, placement, wiring and views. `make signoff NUM_CORES=8
SIGNOFF_JOBS=8` on a clean checkout of commit
c9f4ce96718ae0611656ff4c25d835ef8c6f10c0 (c9f4ce9), from an empty `build/`,
built every stage of both releases, their views, both sign-off runs and the
project's own checks in 4,542 s (76 minutes) and ended `SIGNOFF PASS
dardanelle_gbt: 30 passed` and `SIGNOFF PASS dardanelle_gbt_skip: 31 passed`,
with every own check passing (run canonclean1223). `signoff run --release` from
the same commit, with the lock and the recorded figures compared, ended `SIGNOFF
PASS dardanelle_gbt: 30 passed` for 1.0 and `SIGNOFF PASS dardanelle_gbt_skip:
31 passed` for 1.1. The repository carries no release tags, so each release is
named by its commit. The release notes are in doc/release.rst.

Release 1.0 was first signed off at commit 77f896e5b93d0609fe30803cc4ff66c435bb63d0
(77f896e), `SIGNOFF PASS dardanelle_gbt: 28 passed` (runs/release.rst), with the
RTL and the outline frozen at da430a9. Its database could not be rebuilt: OpenROAD's
repairs numbered the cells that they add in an order that follows heap addresses,
so each rebuild routed differently and its views failed `rebuilt`. The flow now
makes those cells again in order of place (flow/canonical.tcl), and the 1.0
database of the hand-off is the rebuild of run canon1223 with that flow; the RTL,
constraints, floorplan and the rest of the flow are unchanged.

Release 1.1 adds the skip masks `CHILD_SKIP` (0x05) and `SIBLING_SKIP` (0x06)
and reads revision 2 in `ID[15:8]`. It is a functional ECO on the routed 1.0
layout (runs/eco_skip.rst): 156 cells added in free sites, 34 register inputs
rewired, no 1.0 cell moved, 7 resized by the timing ECO (run canonskip1223).

| Figure, sign-off at SS unless named | 1.0, run canon1223 | 1.1, run canonskip1223 |
| --- | --- | --- |
| Setup, func | +3.2 ps | +3.0 ps |
| Hold, worst of SS, TT and FF | +4.7 ps (SS, shift) | +3.9 ps (SS, shift) |
| Cells, synthesized and placed | 53,786 and 55,262 | 54,234 and 55,418 |
| Wire length | 350,064 um | 352,529 um |
| Power, workload, TT | 72.07 mW | 72.10 mW |
| Cells added, moved, removed, resized against 1.0 | | 156, 0, 0, 7 |

Speed grade 1200 runs `clk` at 833.3 ps (1.2 G records a second) with release 1.1's
function, ports, pins, pin order and outline, on base layers of its own built from its
own RTL (speed1200/: the 1.1 RTL with three patches, its own constraints, flow settings,
hooks and sign-off configuration signoff/dardanelle_gbt_1200.toml). We kept it in its own
files, with settings in flow/flow.mk and two hooks in flow/cts_post.tcl that are empty for
1.0 and 1.1, so that their stamps, databases and views stay as they were. It carries 560
spare cells (doc/spares_1200.rst) and a stronger grid over the lane strip. `signoff run
--record` on its database (run speed1200_full2, from the files of commit ae62312) ended `SIGNOFF PASS
dardanelle_gbt_1200: 30 passed`. **It is not released yet:** no `--release` run was made,
and `make signoff` from a clean checkout has not been run for the three releases together
(runs/closure_1200.rst).

| Figure, sign-off at SS unless named | 1.2, run speed1200_full2 |
| --- | --- |
| Setup, func | +7.1 ps |
| Hold, worst of SS, TT and FF | +3.0 ps (FF) |
| Port registers from the mean | 34.2 ps (limit 41.7) |
| Cells, synthesized | 54,670 |
| Wire length | 353,990 um |
| Power, workload, TT | 82.62 mW |
| Static IR drop, VDD and VSS | 1.40% and 1.80% |
| Spare cells | 560 (504 gates, 56 scan flops), 0.98% |

The table below holds the figures of the first 1.0 release run (commit 77f896e); those of the present databases are in the table above.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS, 5% OCV, 28 ps | 937.5 ps | +3.0 ps, extracted; worst class the `rec_` input budget | release, sign-off |
| Hold, SS, TT and FF, 8 ps | no miss | +5.1 ps at FF, +5.8 ps at SS | release, sign-off |
| Ring clock and scan shift | 10 ns | setup +474.5 ps in shift at SS | release, sign-off |
| Port registers near the mean clock arrival | 5% (46.9 ps) | 24.9 ps | release, sign-off and scripts/port_clocks.tcl |
| Clock slew at TT | 60 ps | 33.6 ps | release, sign-off |
| Buffer at every port | all | all 774 | release, sign-off |
| Records per cycle | 1, no stall | `record_stalls` 0 | release, bench `workload` |
| Node-pair scan | 2 x 6 x 128 = 1,536 cycles | 1,543 from the last record to the last beat | release, bench `workload` |
| Back-to-back same-bin records | bit-exact at one per cycle | 5,880 records bit-exact against the model, no stall | release, bench `same_bin` |
| Accumulate and forwarding without exceptions | setup met, no exception | +163.6 ps worst (lane 0), no exception of either mode reaches them | release, `make accumulate-paths` |
| Cells | about 50,000 (at most 100,000) | 53,786 synthesized, 55,262 placed | release, sign-off |
| SLVT share | at most 35% | 23.2% | release, `make flow-check` |
| Outline | 1.4:1, 54% at the start, fixed at freeze | die 200.664 x 143.91 um, 54.0% at the floorplan, 55.2% routed | release |
| Signals M1 to M7, power M8 and M9 | | no signal wire above M7 | release, sign-off routing |
| Static IR drop | 3% per rail | 2.66% (18.6 mV) at 72.1 mW, bumps every 50 um | release, sign-off |
| DRC, LVS, routing | clean | 0 judged markers, LVS traced clean, 0 router markers | release, sign-off |
| Coverage | 90% lines and branches | 100% and 99.7% | release, sign-off |
| Mutants | 85% of 30, 70% of 20 | 100% and 95% | release, sign-off |
| Scan | full scan | 8,815 flops on 9 chains, all shift; 7 reset synchronizer flops off the chains | release, `make scan-shift` |
| Reset | no control output unknown | four-state check passes on the RTL and the final netlist | release, `scripts/xcheck.sh` |

The sign-off figures are in runs/signoff.csv. Closed: the first pass's four
classes of miss, each at its cause (runs/closure.rst), the hand-off views with
their own check, the integration notes and both additional asks. Nothing is
left in signoff/pending. What stays open is listed in doc/release.rst: the SRAM
figures rest on typical-only views, the ECO stage mends setup only by
threshold-voltage swaps, and the ingress input paths remain the closest to
their limit.

Pictures of the first 1.0 release database (commit 77f896e): [units](runs/layout_units.png),
[routing on M4 to M7](runs/layout_routing.png),
[a lane channel](runs/layout_lane_channel.png) and
[the parent channel](runs/layout_parent_channel.png).

## Documents

- [Specification](doc/specification.rst): units, record path, node sequence,
  scan schedule, split rules, clocks and resets, timing budgets, floorplan.
- [Interface](doc/interface.rst): ports, formats, registers and ordering rules.
- [Design review](doc/design_review.rst): the faults found in the plan, their
  fixes and the runs that cover them.
- [Integration notes](doc/integration.rst): pins, power, clocks, resets,
  scan, the ring sequence and known limits.
- [Release notes](doc/release.rst): targets against measured figures, the
  hand-off views and their checksums, and what is open.
- [Run records](runs/): the run table and a record of each deciding run.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off, `signoff help`), OpenROAD-flow-scripts with OpenROAD and Yosys
(`$FLOW_HOME`, platform asap7), Verilator, Icarus Verilog, KLayout, and
Python 3 with NumPy and pytest. `.ci/run` installs pytest and Icarus Verilog
where they are missing.

## Building

| Command | What it does |
| --- | --- |
| `make cases` | regenerate the bench's cases from the reference model |
| `make model-test` | the reference model's own tests |
| `make unit` | the FP32 arithmetic unit benches against NumPy |
| `make bench` | sign-off's design and bench checks on the RTL |
| `make ci-function` | bench, coverage and mutants |
| `make synth floorplan place cts route eco final` | the flow stages, each redone when its inputs' content changes; `eco` mends what extraction shows by threshold-voltage swaps, then hold by delay cells with an incremental route (`FLOW_EXTRA_VARS=ECO_HOLD_TARGET=8` raises the hold target from 3 ps) |
| `make flow-ci` | the flow through placement, then the constraint and floorplan checks |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | every stage of all three releases, their views, the whole sign-off of each (signoff/dardanelle_gbt.toml for 1.0, signoff/dardanelle_gbt_skip.toml for 1.1, signoff/dardanelle_gbt_1200.toml for the speed grade) and the project's own checks on each final database; fails when any of them fails |
| `make own-checks` | scan shift on every chain, port-register clocks, floorplan, layers, utilization and SLVT share, four-state reset |
| `make views`, `make views-handoff` | the hand-off views of a variant (`FLOW_VARIANT=base` for 1.0, `skip` for 1.1) from its final database and its own extraction, into build/views/VARIANT; the second copies the text views to handoff/1.0 or handoff/1.1 |
| `make views-check`, `make views-check-bad` | the Liberty views against the block's own timing; the second passes only if the check fails on a wrong model |
| `make accumulate-paths`, `make accumulate-paths-bad` | each lane's accumulate and bypass paths at SS, and every exception of both modes against them |
| `make timing-record` | clock insertion and skew by group, hold cells by cause, worst setup paths by class |
| `make scan-faults` | stuck-at fault sites on the flip-flops left off the scan chains, against all |
| `make hold-correlation` | placement-estimated against extracted hold slack on the SRAM inputs |
| `make layout-images` | the four layout pictures of runs/ |
| `make pin-map` | the pin table of the integration notes |

Speed grade 1200 (speed1200/speed1200.mk) has its own targets:

| Command | What it does |
| --- | --- |
| `make speed STAGE=...` | a flow stage of the speed grade (variant `speed1200`), from its RTL in build/speed1200/rtl |
| `make speed-bench`, `make speed-ci-function` | the locked 1.1 bench, and with coverage and mutants, on the speed grade's RTL |
| `make speed-unit` | the unit benches on the speed grade's RTL at its latencies (gain 23, divider 15) |
| `make speed-lockstep`, `make speed-lockstep-mutants` | the cycle-exact RTL changes against 1.1, cycle by cycle, and three mutants that must fail |
| `make speed-formal`, `make speed-formal-mutant` | the bounded formal miter of the scan read change (16 cycles) |
| `make speed-paths`, `make speed-ingress` | worst setup path of each class, and the FF hold need of the `rec_` ports split into its parts |
| `make speed-spares`, `make speed-spares-bad`, `make speed-spare-list` | the spare-cell count by kind and region with its checks, its run on a database without spares, and doc/spares_1200.rst |
| `make speed-grid-ir`, `make speed-power-sources` | static IR drop of the speed grade's grid on a regridded copy of the 1.1 database, and the feed points under the same bumps |
| `make speed-views`, `make speed-views-handoff`, `make speed-image` | hand-off views into build/views/speed1200 and handoff/1.2, and the layout picture with the spares marked |
| `make speed-flow-ci`, `make speed-early` | the flow through placement with its checks, and early sign-off |
| `make speed-accumulate-paths` | the lane accumulate and forwarding paths of the speed grade's final database at SS, with no exception on them |
| `make speed-signoff` | the speed grade's whole sign-off and own checks (part of `make signoff`) |

`make skip-model-test`, `make skip-synth`, `make skip-final`, `make skip-bench`, `make skip-ci-function`, `make skip-signoff` and `make eco-image` build and check release 1.1 (eco/skip.mk). `make signoff` builds each release's views ahead of its sign-off run, so new views are built with `make views`, copied with `make views-handoff` and committed before a release run.

The test command is `.ci/run`. It runs the model tests, each release's unit benches
on its own RTL, the bench, coverage and mutant checks of all three releases (1.1 and
the speed grade on their patched copies), the speed grade's lockstep against 1.1 with
its mutants, and for 1.0 and the speed grade the flow through placement with its
checks and early sign-off. Its last line is `ci: N passed, N failed`. The 1.0 and 1.1
layouts are judged by `make signoff`.
