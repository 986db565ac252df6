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

# core group latencies on routed estimates
# the groups were matched on placement estimates and drift apart once the
# clock nets have routes (37.6 ps at SS after routing in the release run),
# so the early groups get delay buffers at their roots again, toward the
# latest group
source [file join $::env(MRB_ROOT) flow cts_groups.tcl]
set ::delay_cell BUFx2_ASAP7_75t_L
set times [clock_group_latencies core_clk]
foreach group {0 1 2 3} {
  dict set mean $group [clock_mean [dict get $times slow,core$group]]
}
set target [tcl::mathfunc::max {*}[dict values $mean]]
utl::info FLW 821 [format "group means at global route, slow: %s" [join [lmap group {0 1 2 3} {format %.1f [dict get $mean $group]}] " "]]
global_route -start_incremental
set added 0
foreach group {0 1 2 3} {
  # a buffer that overshoots the latest group widens the spread by as much,
  # so a gap is rounded up only past 0.7 of a step
  set count [expr {int(($target - [dict get $mean $group]) / 18.0 + 0.3)}]
  if {$count > 0} {
    delay_root "g_group\\\[$group\\\].u_core_mux.u_cell" group_route_delay_$group $count
    incr added $count
  }
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set times [clock_group_latencies core_clk]
utl::info FLW 822 [format "%d group delay buffers at global route, group means slow: %s" $added \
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
