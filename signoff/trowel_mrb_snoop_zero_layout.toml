design = "eco/snoop_zero.json"

# the flow's work folder, which a trial run may move (-D flow=build/...), and
# the layout's variant
[vars]
flow = "build/flow"
layout = "snoop_zero"

[files]
synth = "$flow/results/asap7/trowel_mrb/snoop_zero/1_2_yosys.v"
odb = "$flow/results/asap7/trowel_mrb/$layout/6_final.odb"
gds = "$flow/results/asap7/trowel_mrb/$layout/6_final.gds"

[frozen]
start = "$flow/results/asap7/trowel_mrb/release_1_1/6_1_fill.odb"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the snoop-zero change is made on Release 1.1's routed layout, whose cells stay where they are; only the cells of the change and of its repair are added"
