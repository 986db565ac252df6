# constraints on routed estimates
# the port delays count from the register clock pin nearest the mean arrival,
# which the tree stage's constraints fixed on placement estimates, so they
# are read again once the nets have global routes, before the repair
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(MRB_FLOW_SDC)
set_propagated_clock [all_clocks]
set_false_path -hold -from [get_ports scan_en]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
