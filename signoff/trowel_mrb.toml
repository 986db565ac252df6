include = "signoff/trowel_mrb.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/trowel_mrb/base/1_2_yosys.v"
odb = "build/flow/results/asap7/trowel_mrb/base/6_final.odb"
gds = "build/flow/results/asap7/trowel_mrb/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"
