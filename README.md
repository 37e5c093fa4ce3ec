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

## Releases

| Release | What it is | Database and figures | Sign-off |
| --- | --- | --- | --- |
| 1.0 | the block at 937.5 ps | run mend1224c | `SIGNOFF PASS dardanelle_gbt: 30 passed`, `--release` at 58dc97f |
| 1.1 | 1.0 with the skip masks, a functional ECO on the routed 1.0 layout | run mendskip1224 | `SIGNOFF PASS dardanelle_gbt_skip: 31 passed`, `--release` at 58dc97f |
| 1.2, speed grade 1200 | 1.1's function at 833.3 ps on base layers of its own, with spare cells | run mend1200e | `SIGNOFF PASS dardanelle_gbt_1200: 31 passed`, `--release` at e52fbdd |

All three releases are built from the RTL that keeps a node's results, totals and
error bits through a core reset (runs/reset_race.rst). They replace the databases signed
off at commit c9f4ce9 (1.0 and 1.1, runs canon1223 and canonskip1223) and 7e4fa08 (the
speed grade, run speed1200_full3), on which a core reset in the two ring cycles after a
node's acknowledge could hand the tree builder cleared splits as the node's results.
Release 1.1 is still made by the functional ECO of eco/skip on the routed 1.0 database,
so no ECO script or patch of the earlier releases has become unneeded.

The repository carries no release tags, so each release is named by the run and the
commit of its sign-off. `signoff run --release` from a clean worktree of 58dc97f, with
the lock and the recorded figures compared, ended `SIGNOFF PASS dardanelle_gbt: 30
passed` and `SIGNOFF PASS dardanelle_gbt_skip: 31 passed`, and from a clean worktree of
e52fbdd `SIGNOFF PASS dardanelle_gbt_1200: 31 passed`. `make signoff NUM_CORES=8
SIGNOFF_JOBS=8` from an empty build folder (run clean1225, a clean clone of 754b171 brought
to e52fbdd, whose changes are views and records only, before its first sign-off run)
rebuilt 1.0 and 1.1 and signed them off, `SIGNOFF PASS` for both with rebuilt, record
and own checks passing. Their routed, filled and final databases, DEF, netlist and
views came out byte for byte those of mend1224c and mendskip1224. The run was stopped
in the speed grade's eco stage for time, so the speed grade has not been rebuilt from
an empty folder to the end: its stages through the route gave the same DEF as
mend1200e's (the same databases through the tree, the routed one differing in bytes
but not in its DEF), and mend1200e's eco stage gave the same routed database as
mend1200d's.

In these rebuilds the eco stage's route of its delay cells into the existing wiring
stopped with DRT-1231 on pins far from any new cell, in 1.0, in 1.1's functional ECO and
in the speed grade. Where that happens the stage now routes every signal net afresh on
the same placement (flow/eco_route.tcl), and then mends slew by threshold-voltage swaps
on a new extraction (flow/eco_slew.tcl). The speed grade also runs its swaps again on
that extraction (speed1200/eco_routed.tcl), after a clock step that gives the slower
flavour to clock buffers above the port registers that the new route clocks too early
(speed1200/eco_port_clocks.tcl, step `ports`): run mend1200d, without it, failed
sign-off with port registers 49.5 ps ahead of the mean arrival at SS against 41.7 ps,
and run mend1200e, with it, signed off at 39.0 ps.

Release 1.0 was first signed off at commit 77f896e (runs/release.rst), and its flow was
made repeatable later: OpenROAD's repairs numbered the cells that they add in an order
that follows heap addresses, and the flow now makes those cells again in order of place
(flow/canonical.tcl).

Release 1.1 adds the skip masks `CHILD_SKIP` (0x05) and `SIBLING_SKIP` (0x06) and
reads revision 2 in `ID[15:8]`. It is a functional ECO on the routed 1.0 layout
(runs/eco_skip.rst): 156 cells added in free sites and 34 register inputs rewired, with
no 1.0 cell moved; on the mended 1.0 database every signal net was routed again
and 22,873 nets came out with other wires than in 1.0; the timing ECO resized 1 cell.

Speed grade 1200 runs `clk` at 833.3 ps (1.2 G records a second) with release 1.1's
function, ports, pins, pin order and outline, on base layers built from its own RTL.
It is kept in its own files (speed1200/: the 1.1 RTL with three patches, its own
constraints, flow settings, hooks and sign-off configuration
signoff/dardanelle_gbt_1200.toml), with settings in flow/flow.mk and hooks in
flow/cts_post.tcl that are empty for 1.0 and 1.1. Their stamps, databases and views
therefore stay as they were, which a rebuild shows byte for byte, while a patch on a
shared file would have to be proved harmless for each older release. It carries 560
spare cells (doc/spares_1200.rst) and a stronger grid over the lane strip
(runs/grid_1200.rst, runs/closure_1200.rst).

<img src="runs/layout_speed1200.png" width="640" alt="speed grade database, cells coloured by unit, spare clusters ringed">

## Targets and results

Figures are from sign-off at SS unless named, on each release's present database (the
runs named in the header). Where the speed grade's target differs, it is given in its own
column.

| Target | 1.0 and 1.1 | 1.0, run mend1224c | 1.1, run mendskip1224 | Speed grade 1200 | 1.2, run mend1200e |
| --- | --- | --- | --- | --- | --- |
| `clk` setup at SS, 5% OCV, 28 ps uncertainty | 937.5 ps | +11.2 ps | +9.7 ps | 833.3 ps | +8.3 ps |
| Hold at SS, TT and FF, 8 ps uncertainty | no miss | +2.0 ps (SS, shift), +2.7 ps (FF) | +1.7 ps (SS, shift), +3.7 ps (FF) | no miss | +3.0 ps (FF) |
| Shift mode setup at SS, 10 ns | met | +467.4 ps | +467.4 ps | met | +334.5 ps |
| Port registers near the mean clock arrival | 5% (46.9 ps) | 23.5 ps | 23.4 ps | 5% (41.7 ps) | 39.0 ps |
| Clock slew at TT | 60 ps | 32.0 ps | 34.1 ps | 60 ps | 27.8 ps |
| Buffer at every port | all | all 774 | all 774 | all | all 774 |
| Records per cycle | 1, no stall | `record_stalls` 0 | 0 | 1, no stall | 0 |
| Node-pair scan at one candidate a cycle | 2 x 6 x 128 = 1,536 cycles | met, 1,543 from last record to last beat | met, 1,543 | at most 1,600 from last record to last beat | 1,543 |
| Back-to-back same-bin records | bit-exact | 5,880 | 5,880 | bit-exact | 5,880 |
| Accumulate and forwarding, `make accumulate-paths` | met, no exception | +152.6 ps | +149.2 ps | met, no exception | +118.9 ps |
| Cells, synthesized and placed | about 50,000, at most 100,000 | 53,854 and 55,388 | 53,756 and 55,545 | at most 100,000 | 53,937 and 56,449 |
| SLVT share, `make flow-check` | at most 35% | 23.5% | 23.4% | at most 35% | 20.4% |
| Outline, utilization at floorplan and routed | die 200.664 x 143.91 um | 54.0% and 55.3% | 54.0% and 55.3% | the same die, frozen | 54.1% and 55.8% |
| Signals M1 to M7, power M8 and M9 |  | no signal above M7 | no signal above M7 |  | no signal above M7 |
| Static IR drop, worst rail | 3% | 2.66% (18.6 mV) | 2.66% (18.6 mV) | 3% | 1.80% (12.6 mV) |
| Power, workload at TT |  | 72.11 mW | 72.14 mW |  | 82.49 mW |
| DRC, LVS, router markers | clean | 0, clean, 0 | 0, clean, 0 | clean | 0, clean, 0 |
| Coverage, lines and branches | 90% | 100% and 99.7% | 100% and 99.7% | 90% | 100% and 99.7% |
| Mutants, all and control | 85% of 30, 70% of 20 | 100% and 95% (survivor 103) | the same | 85% of 30, 70% of 20 | 100% and 95% (survivor 101) |
| Scan, `make scan-shift` | full scan | 8,815 flops on 9 chains | 8,839 flops on 9 chains | full scan | 9,210 flops on 9 chains, spares included |
| Reset, `scripts/xcheck.sh` | no control output unknown | pass | pass | the same | pass |
| Spare cells, `make speed-spares` |  |  |  | about 1% | 560 (504 gates, 56 scan flops), 0.99% |

The scan figure is the bench's `bench_scan_cycles`, counted from the last record to the
last `hout` beat with `hout_tready` high. It holds the 1,536 cycles of the scan, the
settle before the scan's first bank read and the drain of the last beat.

The sign-off figures are in runs/signoff.csv, and the SLVT share, scan, reset and spare
rows come from the own checks of `make signoff`. Nothing is left in signoff/pending.
What stays open is listed in doc/release.rst: the SRAM figures rest on typical-only
views, the ECO stage mends setup only by threshold-voltage swaps, and the ingress input
paths remain the closest to their limit. The first 1.0 release run's own figures are in
runs/release.rst.

Pictures of the 1.0 database of run mend1224c (`make layout-images`): [units](runs/layout_units.png),
[routing on M4 to M7](runs/layout_routing.png),
[a lane channel](runs/layout_lane_channel.png) and
[the parent channel](runs/layout_parent_channel.png). The speed grade's picture, with
its spare clusters ringed, is [runs/layout_speed1200.png](runs/layout_speed1200.png).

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
Python 3 with NumPy and pytest. `.ci/run` installs pytest, NumPy and Icarus Verilog
where they are missing: the Python modules with pip, or from the distribution's
packages where pip may not change a system Python.

## Building

| Command | What it does |
| --- | --- |
| `make cases` | regenerate the bench's cases from the reference model |
| `make model-test` | the reference model's own tests |
| `make unit` | the FP32 arithmetic unit benches against NumPy |
| `make bench` | sign-off's design and bench checks on the RTL |
| `make ci-function` | bench, coverage and mutants |
| `make synth floorplan place cts route eco final` | the flow stages, each redone when its inputs' content changes; `eco` mends what extraction shows by threshold-voltage swaps, then hold by delay cells, routed into the existing wiring or, where the router finds a pin without access point (DRT-1231), with every signal net routed afresh on the same placement, then slew by swaps on a new extraction (`FLOW_EXTRA_VARS=ECO_HOLD_TARGET=8` raises the hold target from 3 ps) |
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
