include = "signoff/dardanelle_gbt.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/dardanelle_gbt/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dardanelle_gbt/base/6_final.odb"
gds = "build/flow/results/asap7/dardanelle_gbt/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[power]
workload = "test=workload"

# coverage
[[coverage.exclude]]
module = "gbt_sequencer"
text = ["default: begin"]
reason = "the state register leaves reset in CLEAR and is only ever assigned one of the seven named states, so the eighth code never occurs"
