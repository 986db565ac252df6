source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. .. flow check_report.tcl]

# reads a view and counts the warnings and errors that it raises
proc read_view {command path} {
  utl::teeStringBegin
  set failed [catch {{*}$command $path} error]
  set log [utl::teeStringEnd]
  set complaints [regexp -all -line {^\[(WARNING|ERROR)} $log]
  if {$failed} {
    miss "[lindex $command 0] stopped on $path: $error"
  } elseif {$complaints > 0} {
    miss "$complaints warnings while reading $path"
  } else {
    pass "[lindex $command 0] [file tail $path] without warnings"
  }
}

set corner $::env(CORNERS)
set spef $::env(MRB_HANDOFF_SPEF)
set sdc $::env(MRB_HANDOFF_SDC)

# plain SDC: known commands with literal values, nothing sourced
set sdc_commands {
  current_design create_clock create_generated_clock set_clock_groups set_clock_uncertainty
  set_clock_latency set_clock_transition set_propagated_clock set_input_delay set_output_delay
  set_driving_cell set_load set_input_transition set_case_analysis set_timing_derate
  set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing
  set_max_transition set_max_capacitance set_max_fanout set_clock_gating_check set_sense
}
set input [open $sdc]
set text [string map {"\\\n" " "} [read $input]]
close $input
set foreign {}
foreach line [split $text \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set bare [regsub -all {\{[^\}]*\}} $line {}]
  if {[lindex [split [string trim $line]] 0] ni $sdc_commands || [regexp {\$|\[expr|\[source} $bare]} {
    lappend foreign [string range $line 0 79]
  }
}
if {[llength $foreign] > 0} {
  miss "[llength $foreign] lines of [file tail $sdc] are no plain SDC: [lrange $foreign 0 2]"
} else {
  pass "[file tail $sdc] holds plain SDC commands with literal values"
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_view read_verilog $::env(MRB_HANDOFF_NETLIST)
read_view link_design trowel_mrb

# parasitics, constraints, then parasitics again
read_view read_spef $spef
read_view read_sdc $sdc
read_view read_spef $spef

# every loaded net annotated
# the tree's dummy loads and three ring-clock muxes drive nets without a
# load, which extraction leaves out
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set log [utl::redirectStringEnd]
set unannotated ""
set partial ""
set names {}
foreach line [split $log \n] {
  if {[regexp {Found (\d+) unannotated drivers} $line -> unannotated]
      || [regexp {Found (\d+) partially unannotated drivers} $line -> partial]} {
    continue
  }
  if {$unannotated ne "" && [string trim $line] ne ""} {
    lappend names [string trim $line]
  }
}
if {$unannotated eq "" || $partial eq ""} {
  miss "report_parasitic_annotation gave no count"
} else {
  set loaded {}
  set loadless 0
  foreach name $names {
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                                  + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    if {$loads == 0} {
      incr loadless
    } else {
      lappend loaded $name
    }
  }
  if {$unannotated + $partial != $loadless + [llength $loaded]} {
    miss "report_parasitic_annotation counted [expr {$unannotated + $partial}] drivers and listed [expr {$loadless + [llength $loaded]}]"
  } elseif {[llength $loaded] > 0} {
    miss "loaded nets without parasitics in [file tail $spef]: [llength $loaded], [lrange $loaded 0 4]"
  } else {
    pass "every loaded net annotated by [file tail $spef] ($loadless drivers without a load have none)"
  }
}

foreach side {max min} {
  puts [format "figures: %s %s %s worst slack %.1f ps" [file rootname [file tail $sdc]] $corner \
    [dict get {max setup min hold} $side] [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]]
}

if {$misses > 0} {
  puts "check_timing: $misses misses"
  exit 1
}
puts "check_timing: netlist, [file tail $spef] and [file tail $sdc] read clean"
exit 0
