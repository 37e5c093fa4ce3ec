include = ["signoff/dardanelle_gbt.limits.toml", "signoff/power_sources.toml", "signoff/dardanelle_gbt.common.toml"]
design = "design.json"

# The flow variant and the stage whose database is judged; -D stage=3_place serves the
# logic checks before routing.
[vars]
variant = "base"
stage = "6_final"
sdc_dir = "constraints"

[files]
synth = "build/flow/results/asap7/dardanelle_gbt/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/dardanelle_gbt/$variant/$stage.odb"
gds = "build/flow/results/asap7/dardanelle_gbt/$variant/6_final.gds"

# hand-off views, rebuilt by make views ahead of the run
[[rebuilt]]
committed = "handoff/1.0/dardanelle_gbt.lef"
built = "build/views/base/dardanelle_gbt.lef"

[[rebuilt]]
committed = "handoff/1.0/dardanelle_gbt_func.sdc"
built = "build/views/base/dardanelle_gbt_func.sdc"

[[rebuilt]]
committed = "handoff/1.0/dardanelle_gbt_shift.sdc"
built = "build/views/base/dardanelle_gbt_shift.sdc"

[[rebuilt]]
committed = "handoff/1.0/dardanelle_gbt_func_SS.lib"
built = "build/views/base/dardanelle_gbt_func_SS.lib"

[[rebuilt]]
committed = "handoff/1.0/dardanelle_gbt_func_FF.lib"
built = "build/views/base/dardanelle_gbt_func_FF.lib"

[[rebuilt]]
committed = "handoff/1.0/dardanelle_gbt_shift_SS.lib"
built = "build/views/base/dardanelle_gbt_shift_SS.lib"

[[rebuilt]]
committed = "handoff/1.0/dardanelle_gbt_shift_FF.lib"
built = "build/views/base/dardanelle_gbt_shift_FF.lib"
