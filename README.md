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

STATUS_TABLE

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
