include = ["signoff/trowel_mrb.limits.toml", "signoff/bumps.toml", "signoff/trowel_mrb_common.toml",
  "signoff/trowel_mrb_snoop_zero_layout.toml", "signoff/trowel_mrb_power.toml"]
name = "trowel_mrb-snoop_zero"
