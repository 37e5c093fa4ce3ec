# Speed grade 1200: release 1.1's function at 833.3 ps on base layers of its own, with
# the same ports, pins, pin order and outline, so that it drops into 1.1's place on the chip
include = ["signoff/dardanelle_gbt_1200.limits.toml", "signoff/power_sources_1200.toml", "signoff/dardanelle_gbt.common.toml"]
design = "speed1200/design.json"

# The flow variant and the stage whose database is judged; the constraints are the
# patched copy that make speed-constraints lays under build/.
[vars]
variant = "speed1200"
stage = "6_final"
sdc_dir = "build/speed1200/constraints"

[files]
synth = "build/flow/results/asap7/dardanelle_gbt/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/dardanelle_gbt/$variant/$stage.odb"
gds = "build/flow/results/asap7/dardanelle_gbt/$variant/6_final.gds"

[frozen]
start = "build/flow/results/asap7/dardanelle_gbt/skip/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade drops into release 1.1's place on the chip: the same ports, pins, pin order and outline, on base layers of its own"

# the skip registers join the node configuration, as in release 1.1
[[crossing]]
scheme = "qualified"
from = ["ring.child_skip", "ring.sibling_skip"]
reason = "the skip masks, held by the station while its request is high and sampled by the core only at a start taken from the synchronized request, as the rest of the node configuration"

# hand-off views, rebuilt by make speed-views ahead of the run
[[rebuilt]]
committed = "handoff/1.2/dardanelle_gbt.lef"
built = "build/views/speed1200/dardanelle_gbt.lef"

[[rebuilt]]
committed = "handoff/1.2/dardanelle_gbt_func.sdc"
built = "build/views/speed1200/dardanelle_gbt_func.sdc"

[[rebuilt]]
committed = "handoff/1.2/dardanelle_gbt_shift.sdc"
built = "build/views/speed1200/dardanelle_gbt_shift.sdc"

[[rebuilt]]
committed = "handoff/1.2/dardanelle_gbt_func_SS.lib"
built = "build/views/speed1200/dardanelle_gbt_func_SS.lib"

[[rebuilt]]
committed = "handoff/1.2/dardanelle_gbt_func_FF.lib"
built = "build/views/speed1200/dardanelle_gbt_func_FF.lib"

[[rebuilt]]
committed = "handoff/1.2/dardanelle_gbt_shift_SS.lib"
built = "build/views/speed1200/dardanelle_gbt_shift_SS.lib"

[[rebuilt]]
committed = "handoff/1.2/dardanelle_gbt_shift_FF.lib"
built = "build/views/speed1200/dardanelle_gbt_shift_FF.lib"
