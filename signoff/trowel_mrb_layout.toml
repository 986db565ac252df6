design = "design.json"

# the flow's work folder, which a trial run may move (-D flow=build/...), and
# the layout's variant: Release 1.1 was signed on the ECO stage's (-D layout=eco)
[vars]
flow = "build/flow"
layout = "base"

[files]
synth = "$flow/results/asap7/trowel_mrb/base/1_2_yosys.v"
odb = "$flow/results/asap7/trowel_mrb/$layout/6_final.odb"
gds = "$flow/results/asap7/trowel_mrb/$layout/6_final.gds"
