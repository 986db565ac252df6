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

# tap latencies on routed estimates
# the taps were matched on placement estimates and drift apart once the
# clock nets have routes, so the early ones get delay buffers again
source [file join $::env(MRB_ROOT) flow cts_groups.tcl]
global_route -start_incremental
balance_taps tap_route_delay 1 0.3 {}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set times [clock_group_latencies core_clk]
utl::info FLW 822 [format "group means at global route, SS: %s" \
  [join [lmap group {0 1 2 3} {format %.1f [clock_mean [dict get $times slow,core$group]]}] " "]]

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

# tree figures on routed estimates
set ::env(MRB_CLOCK_REPORT) clock_groups_grt.rpt
source [file join $::env(MRB_ROOT) flow cts_report.tcl]
