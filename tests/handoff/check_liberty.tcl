source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join $::env(MRB_ROOT) flow handoff_figures.tcl]
source [file join [file dirname [info script]] .. .. flow check_report.tcl]

proc finish {} {
  global misses
  if {$misses > 0} {
    puts "check_liberty: $misses misses"
    exit 1
  }
  puts "check_liberty: model read and its port arcs agree with the block"
  exit 0
}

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
  return [expr {!$failed}]
}

set corner $::env(CORNERS)
set lib $::env(MRB_HANDOFF_LIB)
set work [file dirname $::env(MRB_HANDOFF_FIGURES)]

# the model, with the abstract for its pins and the cells for the outside drivers
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_view {read_lef -library} $::env(MRB_HANDOFF_LEF)
if {![read_view read_liberty $lib]} {
  finish
}
set cell [lindex [get_lib_cells -quiet */trowel_mrb] 0]
if {$cell eq ""} {
  miss "$lib holds no cell trowel_mrb"
  finish
}

# every netlist port a pin of the model
set declarations {}
set ports {}
set bit_count 0
set input [open $::env(MRB_HANDOFF_NETLIST)]
while {[gets $input line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^\s;]+);} $line -> direction range high low name]} {
    lappend declarations "  $direction $range$name;"
    lappend ports $name
    if {$range eq ""} {
      set bits [list $name]
    } else {
      set bits {}
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        lappend bits "$name\[$bit\]"
      }
    }
    foreach bit $bits {
      incr bit_count
      if {[$cell find_liberty_port $bit] eq "NULL"} {
        miss "port $bit is missing from [file tail $lib]"
      }
    }
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $input
pass "$bit_count netlist port bits looked up in [file tail $lib]"

# the model in a wrapper, timed as the top would see it
set wrapper [file join $work wrapper.v]
set output [open $wrapper w]
puts $output "module trowel_mrb_wrapper ([join $ports {, }]);"
puts $output [join $declarations \n]
puts $output "  trowel_mrb u_block ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
puts $output "endmodule"
close $output
read_view read_verilog $wrapper
read_view link_design trowel_mrb_wrapper

# clocks, drivers, loads and derates of the view's constraints, delays at zero
# the data inputs keep the outside driver, which the top times into the
# model's pin, and the clocks have none
set input [open $::env(MRB_HANDOFF_SDC)]
set text [read $input]
close $input
set clock_ports {}
foreach line [split $text \n] {
  if {[regexp {^create_clock .*\[get_ports \{([^\}]+)\}\]$} $line -> port]} {
    lappend clock_ports $port
    eval $line
  } elseif {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port ni $clock_ports} {
    eval $line
  } elseif {[regexp {^set_load } $line] || ([regexp {^set_timing_derate } $line] && ![regexp {\[get_} $line])} {
    eval $line
  }
}
set port_clocks [handoff_sdc_form $::env(MRB_HANDOFF_SDC) [file join $work liberty_zero_$corner.sdc] 1]
set compared $::env(MRB_HANDOFF_PORTS)
foreach port $compared {
  if {![dict exists $port_clocks $port]} {
    miss "port $port has no clock in [file tail $::env(MRB_HANDOFF_SDC)]"
    continue
  }
  set clock [get_clocks [lindex [dict get $port_clocks $port] 0]]
  if {[get_property [get_ports $port] direction] eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}
# the arcs count from the clock port, as at a top whose tree is built: with
# ideal clocks the timer takes the model's own tree latency out of them
set_propagated_clock [all_clocks]
set model [handoff_port_figures $compared $port_clocks]

# against the block's own figures at this corner
# the fast view carries the earliest clock-to-output, the slow one the latest
set block [dict create]
set input [open $::env(MRB_HANDOFF_FIGURES)]
while {[gets $input line] >= 0} {
  lassign $line port kind rf value
  dict set block $port $kind $rf $value
}
close $input
set output_kind [dict get {slow late fast early} $corner]
lassign $::env(MRB_HANDOFF_TOLERANCE) output_tolerance input_tolerance
puts [format "%-6s %-16s %-16s %-5s %10s %10s %8s" corner port arc edge liberty block diff]
foreach port $compared {
  foreach kind [list setup hold $output_kind] {
    foreach rf {rise fall} {
      if {![dict exists $block $port $kind $rf]} {
        continue
      }
      set block_value [dict get $block $port $kind $rf]
      if {![dict exists $model $port $kind $rf]} {
        miss "$port $kind $rf: no arc in [file tail $lib], block $block_value ps"
        continue
      }
      set model_value [dict get $model $port $kind $rf]
      set difference [expr {$model_value - $block_value}]
      puts [format "%-6s %-16s %-16s %-5s %10.2f %10.2f %8.2f" $corner $port \
        [dict get {setup "setup" hold "hold" late "clock-to-output" early "clock-to-output"} $kind] $rf \
        $model_value $block_value $difference]
      set tolerance [expr {$kind in {setup hold} ? $input_tolerance : $output_tolerance}]
      if {abs($difference) > $tolerance} {
        miss [format "%s %s %s: Liberty %.2f ps, block %.2f ps, %.2f ps apart (at most %s)" \
          $port $kind $rf $model_value $block_value $difference $tolerance]
      }
    }
  }
}

finish
