include = ["signoff/dardanelle_gbt.limits.toml", "signoff/power_sources.toml", "signoff/dardanelle_gbt.common.toml"]
design = "design.json"

# The flow variant and the stage whose database is judged; -D stage=3_place serves the
# logic checks before routing.
[vars]
variant = "base"
stage = "6_final"

[files]
synth = "build/flow/results/asap7/dardanelle_gbt/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/dardanelle_gbt/$variant/$stage.odb"
gds = "build/flow/results/asap7/dardanelle_gbt/$variant/6_final.gds"

