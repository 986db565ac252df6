source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(MRB_CHECK_ODB)
set mode $::env(MRB_CHECK_MODE)
set report $::env(REPORTS_DIR)/mrb_$mode

# object queries
# a query that matches nothing is an error here, so that a constraint that
# silently lost its objects stops the flow
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::mrb_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::mrb_COMMAND {*}$args]
    if {[llength $found] == 0} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}
if {$mode eq "flow"} {
  read_sdc $::env(MRB_FLOW_SDC)
} else {
  read_sdc [file join $::env(MRB_ROOT) constraints $mode.sdc]
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# constraints
# OpenSTA counts an endpoint that only false paths reach as unconstrained, so
# that count binds in the flow's own SDC, which has no false path on a port;
# in functional mode the shift clock counter stands still under case analysis
# on test_clk, so its own pins are the only unclocked ones allowed, and in
# shift mode the stopped functional clock ports carry no delay
check_setup -verbose > $report.check_setup.rpt
if {$mode eq "flow"} {
  set counted {unconstrained endpoints|unclocked register}
} else {
  set counted {missing set_input_delay|missing set_output_delay|unclocked register|loop|generated clock}
}
set idle [dict get {flow {^$} func {^u_shift_clock\.} shift {^(core_clk|ring_clk)$}} $mode]
set faults 0
set listing 0
foreach line [split [exec cat $report.check_setup.rpt] "\n"] {
  if {[regexp {^Warning} $line]} {
    set listing [regexp $counted $line]
  } elseif {$listing && ![regexp $idle [string trim $line]]} {
    incr faults
    puts "constraint fault: [string trim $line]"
  }
}
set clean [expr {$faults == 0}]

# timing at the slow corner
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -format full_clock_expanded > $report.setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 > $report.hold.rpt
report_worst_slack -max -digits 1 > $report.summary
report_tns -max -digits 1 >> $report.summary
report_worst_slack -min -digits 1 >> $report.summary
report_tns -min -digits 1 >> $report.summary
puts [exec cat $report.summary]

if {!$clean} {
  utl::error FLW 950 "check_setup in mode $mode is not clean, see $report.check_setup.rpt"
}
exec touch $report.ok
