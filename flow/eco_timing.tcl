source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(MRB_TIMING_RESULTS)
read_db $results/6_final.odb
set mode $::env(MRB_TIMING_MODE)
set stage $::env(MRB_TIMING_STAGE)

# one corner a session
# with both corners loaded, a generated shift clock takes the slow corner's
# latency up to its gate at the fast corner too, which moves hold there
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 850 "one corner expected, CORNERS is $::env(CORNERS)"
}
set corner $::env(CORNERS)
set report $::env(REPORTS_DIR)/mrb_eco_${stage}_${mode}_$corner

# parasitics, constraints, then parasitics again
read_spef -corner $corner $results/6_final.spef
set ::clock_tree_built 1
if {$mode eq "shift"} {
  source [file join $::env(MRB_ROOT) flow shift_gates.tcl]
}
read_sdc [file join $::env(MRB_ROOT) constraints $mode.sdc]
set_propagated_clock [all_clocks]
read_spef -corner $corner $results/6_final.spef

# slack and slew
set scene [sta::find_scene $corner]
set figures {}
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  dict set figures "$check wns" [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
  dict set figures "$check tns" [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
set output_path [find_timing_paths -to [all_outputs] -path_delay max]
dict set figures "output setup wns" none
if {[llength $output_path]} {
  dict set figures "output setup wns" [format %.1f [get_property [lindex $output_path 0] slack]]
}
report_check_types -max_slew -violators > $report.slew.rpt
dict set figures "slew misses" [regexp -all -line {\(VIOLATED\)$} [exec cat $report.slew.rpt]]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $report.setup.rpt
report_checks -path_delay min -group_path_count 10 > $report.hold.rpt

set out [open $report.figures w]
dict for {name value} $figures {
  puts $out "$name: $value"
}
close $out

# before and after
# the after session puts its figures beside those read on the routed database
if {$stage eq "after"} {
  set before [open $::env(REPORTS_DIR)/mrb_eco_before_${mode}_$corner.figures]
  set earlier {}
  foreach line [split [string trim [read $before]] "\n"] {
    if {![regexp {^([a-z ]+): (\S+)$} $line -> name value]} {
      utl::error FLW 851 "unread line in the figures before the ECO: $line"
    }
    dict set earlier $name $value
  }
  close $before
  set summary [open $::env(REPORTS_DIR)/mrb_eco_${mode}_$corner.summary w]
  dict for {name value} $figures {
    if {![dict exists $earlier $name]} {
      utl::error FLW 852 "no figure '$name' before the ECO"
    }
    puts $summary [format "%-36s %10s %10s" "$mode $corner $name" [dict get $earlier $name] $value]
  }
  close $summary
}
puts [exec cat $report.figures]
