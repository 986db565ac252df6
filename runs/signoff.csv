name,figure,value
trowel_mrb,bench_broadcast_flits_per_kcycle,1000
trowel_mrb,bench_highest_line,5
trowel_mrb,bench_mixed_flits_per_kcycle,1000
trowel_mrb,bench_shift_end_ns,6986
trowel_mrb,bench_shift_start_ns,1986
trowel_mrb,bench_stagger_flits_per_kcycle,1000
trowel_mrb,bench_uncontended_latency_cycles,6
trowel_mrb,cell_area_um2,9000.67
trowel_mrb,core_area_um2,40465.2
trowel_mrb,die_area_um2,41342.4
trowel_mrb,excepted_endpoints,2603
trowel_mrb,exceptions,17
trowel_mrb,hold_slack_ns,0.007013
trowel_mrb,max_delays_ns,0.94117
trowel_mrb,period_ns,0.94117
trowel_mrb,power_mw,92.4116
trowel_mrb,setup_slack_ns,0.011195
trowel_mrb,synth_cells,57526
trowel_mrb,timed_endpoints,43558
trowel_mrb,wire_length_um,730814
