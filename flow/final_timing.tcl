source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set mode $::env(MRB_TIMING_MODE)
set report $::env(REPORTS_DIR)/mrb_final_$mode
set spef $::env(RESULTS_DIR)/6_final.spef

# parasitics, constraints, then parasitics again
# the port delays take the mean register arrival when the constraints are
# read, so the wires must be known by then, and set_load is only applied to
# the timing once the parasitics are read after it
# in shift mode the open clock gates are set ahead of the constraints, so that
# the mean arrival counts the registers behind them
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
if {$mode eq "shift"} {
  source [file join $::env(MRB_ROOT) flow shift_gates.tcl]
}
read_sdc [file join $::env(MRB_ROOT) constraints $mode.sdc]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# slack by corner
set summary [open $report.summary w]
foreach corner {slow fast} {
  foreach side {max min} {
    set worst [sta::worst_slack_scene [sta::find_scene $corner] $side]
    set total [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]
    puts $summary [format "%s %s %s worst slack %.1f tns %.1f" $mode $corner [dict get {max setup min hold} $side] \
      [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
  }
}
close $summary
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} > $report.setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 > $report.hold.rpt
report_checks -corner slow -path_delay min -group_path_count 5 >> $report.hold.rpt
puts [exec cat $report.summary]

# clock figures
set ::env(MRB_CLOCK_REPORT) clock_groups_final_$mode.rpt
source [file join $::env(MRB_ROOT) flow cts_report.tcl]
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
