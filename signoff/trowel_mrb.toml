include = ["signoff/trowel_mrb.limits.toml", "signoff/bumps.toml", "signoff/trowel_mrb_common.toml"]

# full-rate broadcast, the functional power case
[power]
workload = "test=broadcast"
mode = "func"
