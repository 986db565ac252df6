source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/5_4_eco.odb

# room for the router
# the router takes 26 GB or more at four threads, so it waits for that much
# memory to be free rather than push another job, or itself, out
set needed_kb [expr {$::env(MRB_ECO_ROUTE_GB) * 1048576}]
for {set minutes 0} {$minutes < 60} {incr minutes} {
  regexp {MemAvailable:\s+(\d+)} [exec cat /proc/meminfo] -> available_kb
  if {$available_kb >= $needed_kb} {
    break
  }
  utl::info FLW 844 "[expr {$available_kb / 1048576}] GB free, waiting for $::env(MRB_ECO_ROUTE_GB)"
  after 60000
}
if {$available_kb < $needed_kb} {
  utl::error FLW 845 "no $::env(MRB_ECO_ROUTE_GB) GB free for detailed routing after an hour"
}

# detailed route
set drc_report $::env(REPORTS_DIR)/5_eco_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
set markers 0
if {[file exists $drc_report]} {
  set markers [regexp -all -line {^violation type:} [exec cat $drc_report]]
}
utl::info FLW 846 "$markers router markers after the ECO route"
if {![design_is_routed]} {
  utl::error FLW 847 "unrouted nets after the ECO route"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
