source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $::env(MRB_CHECK_ODB)]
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
if {$mode eq "shift"} {
  source [file join $::env(MRB_ROOT) flow shift_gates.tcl]
}
if {$mode eq "flow"} {
  read_sdc $::env(MRB_FLOW_SDC)
} elseif {[info exists ::env(MRB_CHECK_SDC)]} {
  read_sdc $::env(MRB_CHECK_SDC)
} else {
  read_sdc [file join $::env(MRB_ROOT) constraints $mode.sdc]
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# constraints
# OpenSTA counts an endpoint that only false paths reach as unconstrained, so
# such an endpoint passes only where every path into it starts at an input
# that the mode makes false (scan_in in func mode, the functional inputs in
# shift mode), and the flow's own SDC makes none false
# in func mode the shift clock counter stands still under case analysis on
# test_clk, so its own pins are the only ones allowed to be unclocked or
# unconstrained otherwise, and in shift mode the stopped functional clock
# ports carry no delay
check_setup -verbose > $report.check_setup.rpt
if {$mode eq "flow"} {
  set counted {unconstrained endpoint|unclocked register}
} else {
  set counted {unconstrained endpoint|missing set_input_delay|missing set_output_delay|unclocked register|loop|generated clock}
}
set idle [dict get {flow {^$} func {^u_shift_clock\.} shift {^(core_clk|ring_clk)$}} $mode]
set false_inputs [dict get {
  flow {}
  func {scan_in*}
  shift {ing_* cpl_* eg0_* eg1_* eg2_* eg3_* ring_rx_*}
} $mode]

# paths only from false inputs
proc from_false_inputs {pin patterns} {
  set seen [dict create $pin 1]
  set todo [list $pin]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    set inputs 0
    foreach vertex [$current vertices] {
      set edges [$vertex in_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        if {[$edge is_disabled_constant]} {
          continue
        }
        if {$role in {wire combinational}} {
          incr inputs
          set from [$edge from_pin]
          if {![dict exists $seen $from]} {
            dict set seen $from 1
            lappend todo $from
          }
        } elseif {[string match "* to *" $role]} {
          $edges finish
          return 0
        }
      }
      $edges finish
    }
    if {$inputs || [sta::pin_sim_logic_value $current] in {0 1}} {
      continue
    }
    set name [get_full_name $current]
    if {![$current is_top_level_port] || 1 ni [lmap pattern $patterns {string match $pattern $name}]} {
      return 0
    }
  }
  return 1
}

set faults 0
set false_only 0
set listing 0
foreach line [split [exec cat $report.check_setup.rpt] "\n"] {
  if {[regexp {^Warning} $line]} {
    set listing [regexp $counted $line]
    set unconstrained [regexp {unconstrained endpoint} $line]
  } elseif {$listing && ![regexp $idle [string trim $line]]} {
    set name [string trim $line]
    set pin [sta::find_pin $name]
    if {$unconstrained && $pin ne "NULL" && [from_false_inputs $pin $false_inputs]} {
      incr false_only
      continue
    }
    incr faults
    puts "constraint fault: $name"
  }
}
puts "check_setup in mode $mode: $faults faults, $false_only endpoints reached only from false inputs"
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
