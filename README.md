# Dardanelle-GBT

Dardanelle-GBT is the histogram-based boosted-tree training engine of an
edge-analytics SoC. It builds the gradient and Hessian histograms of one tree
node at a time from a stream of one record per cycle, forms the sibling
histogram as parent minus child, and reports the best split of both children
to the chip's RV32 tree builder over a register ring. It is hardened as one
flat ASAP7 block at 937.5 ps (1.0667 GHz) with ten SRAM macros: one
`fakeregfile_128x64` bank per histogram lane (`LANES` = 6) and two
`fakeram7_256x256` parent banks.

![placement](runs/placement.png)

## Targets and results

The block is not signed off. The first full pass (routing, GDS and a whole
sign-off run) is in progress; until it lands, the figures below come from the
bench, the logic checks and the placed database.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock at SS, 5% OCV, 28 ps uncertainty | 937.5 ps | WNS +87.3 ps, TNS 0 after placement (ideal clocks) | runs/place_first.rst, `rtl_lanes6`, 467c4e5 |
| Records per cycle | 1, no stall | `record_stalls` 0 | bench `workload`, b15f925 and 5b362c3 |
| Node-pair scan | 2 x 6 x 128 = 1,536 cycles | 1,543 from the last record to the last beat | bench `workload`, 5b362c3 |
| Back-to-back same-bin records | bit-exact at one per cycle | 5,880 records bit-exact against the model | bench `same_bin`, 5b362c3 |
| Cells | about 50,000 (`LANES` 6 to 8) | 53,917 after synthesis at `LANES` = 6 | runs/logic_checks.rst |
| SLVT share | at most 35% | 23.7% of 53,228 cells after placement | runs/place_first.rst |
| Outline | 1.4:1, 54% at the start | 200.66 x 143.91 um die, 54.0% at the floorplan | runs/place_first.rst |
| Coverage | 90% lines and branches | 99.7% and 99.3% | runs/bench_mutants.rst |
| Mutants | 85% of 30, 70% of 20 in control | 30/30 and 18/20 | runs/bench_mutants.rst |
| Logic checks | pass | size, structure, crossings, equivalence, gate simulation and RTL pass | runs/logic_checks.rst |
| Scan | full scan, 9 chains | 8,815 flops on chains of 1,056 to 1,059 (clk) and 358 (`ring_clk`), all shift | scripts/scan_shift.sh on `4_1_cts` |
| Hold at FF, IR drop 3%, DRC, LVS, power | sign-off | not run on a routed database yet | |

Closed: the specification, interface and review documents, the RTL and its
bench (all runs pass, coverage and mutants above the bars), the constraints of
both modes, and the flow through placement with its floorplan, grid and scan.
Open: routing and the whole sign-off run, RTL freeze, and the hand-off views.

## Documents

- [Specification](doc/specification.rst): units, record path, node sequence,
  scan schedule, split rules, clocks and resets, timing budgets, floorplan.
- [Interface](doc/interface.rst): ports, formats, registers and ordering rules.
- [Design review](doc/design_review.rst): the faults found in the plan, their
  fixes and the runs that cover them.
- [Integration notes](doc/integration.rst).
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
| `make synth floorplan place cts route final` | the flow stages, each redone when its inputs' content changes |
| `make flow-ci` | the flow through placement, then the constraint and floorplan checks |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | every stage from a clean checkout, the whole sign-off and the project's own checks |

`.ci/run` runs the model tests, the unit benches, the function checks, the
flow through placement with its checks, and the early sign-off. Its last line
is `ci: N passed, N failed`.
