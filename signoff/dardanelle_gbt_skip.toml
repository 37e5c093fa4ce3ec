# Release 1.1: feature skip masks, a functional ECO on the routed 1.0 database
include = ["signoff/dardanelle_gbt.limits.toml", "signoff/power_sources.toml", "signoff/dardanelle_gbt.common.toml"]
design = "eco/skip/design.json"

# files.synth is the patched copy's own synthesis, which equiv compares with the ECO's
# final netlist.
[vars]
variant = "skip"
stage = "6_final"
sdc_dir = "constraints"

[files]
synth = "build/flow/results/asap7/dardanelle_gbt/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/dardanelle_gbt/$variant/$stage.odb"
gds = "build/flow/results/asap7/dardanelle_gbt/$variant/6_final.gds"

[frozen]
start = "build/flow/results/asap7/dardanelle_gbt/base/6_final.odb"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
reason = "release 1.1 is made on the signed-off 1.0 layout: new cells go into free sites and no 1.0 cell moves"

[[goal]]
figure = "cells_moved"
max = 0

# the skip registers join the node configuration
[[crossing]]
scheme = "qualified"
from = ["ring.child_skip", "ring.sibling_skip"]
reason = "the skip masks, held by the station while its request is high and sampled by the core only at a start taken from the synchronized request, as the rest of the node configuration"

# hand-off views, rebuilt by make views ahead of the run
[[rebuilt]]
committed = "handoff/1.1/dardanelle_gbt.lef"
built = "build/views/skip/dardanelle_gbt.lef"

[[rebuilt]]
committed = "handoff/1.1/dardanelle_gbt_func.sdc"
built = "build/views/skip/dardanelle_gbt_func.sdc"

[[rebuilt]]
committed = "handoff/1.1/dardanelle_gbt_shift.sdc"
built = "build/views/skip/dardanelle_gbt_shift.sdc"

[[rebuilt]]
committed = "handoff/1.1/dardanelle_gbt_func_SS.lib"
built = "build/views/skip/dardanelle_gbt_func_SS.lib"

[[rebuilt]]
committed = "handoff/1.1/dardanelle_gbt_func_FF.lib"
built = "build/views/skip/dardanelle_gbt_func_FF.lib"

[[rebuilt]]
committed = "handoff/1.1/dardanelle_gbt_shift_SS.lib"
built = "build/views/skip/dardanelle_gbt_shift_SS.lib"

[[rebuilt]]
committed = "handoff/1.1/dardanelle_gbt_shift_FF.lib"
built = "build/views/skip/dardanelle_gbt_shift_FF.lib"
