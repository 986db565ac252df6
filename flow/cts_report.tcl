# clock latency by scan group and at the port registers, from a session that
# has the design, the constraints with the built tree and parasitics loaded
set block [ord::get_db_block]
set report_file [file join $::env(REPORTS_DIR) [expr {[info exists ::env(MRB_CLOCK_REPORT)] ? $::env(MRB_CLOCK_REPORT) : "clock_groups.rpt"}]]
set period_ps 941.17
set window_ps [expr {0.05 * $period_ps}]

source [file join $::env(MRB_ROOT) flow cts_groups.tcl]

# latencies
set output [open $report_file w]
foreach clock {core_clk ring_clk shift_clk0 shift_clk1 shift_clk2 shift_clk3} {
  set times [clock_group_latencies $clock]
  if {![dict size $times]} {
    puts $output "$clock: no propagated arrival"
    continue
  }
  puts $output "$clock latency (ps) by group: registers, mean, min, max, skew"
  foreach key [lsort [dict keys $times]] {
    set values [dict get $times $key]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $output [format "  %-16s %6d %8.1f %8.1f %8.1f %8.1f" $key [llength $values] [clock_mean $values] $low $high [expr {$high - $low}]]
  }
}

# port registers
# every register that an input reaches or that drives an output, against the
# mean core_clk arrival and a window of 5% of the period
set port_insts {}
set core_ports {ing_* cpl_* eg0_* eg1_* eg2_* eg3_*}
foreach inst [get_cells -quiet -of_objects [get_fanout -flat -endpoints_only -from [get_ports -filter "direction == input" $core_ports]]] {
  dict set port_insts [get_full_name $inst] 1
}
foreach inst [get_fanin -flat -startpoints_only -only_cells -to [get_ports -filter "direction == output" $core_ports]] {
  dict set port_insts [get_full_name $inst] 1
}
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {[dict exists $latencies core_clk]} {
  set clock_pins [dict get $latencies core_clk]
  set means {}
  dict for {pin corners} $clock_pins {
    dict for {corner seconds} $corners {
      dict lappend means $corner [expr {$seconds * 1e12}]
    }
  }
  puts $output [format "core_clk port registers against the mean, window %.1f ps" $window_ps]
  dict for {corner values} $means {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set early 0.0
    set late 0.0
    set count 0
    set outside 0
    dict for {pin corners} $clock_pins {
      if {![dict exists $port_insts [get_full_name [$pin instance]]]} {
        continue
      }
      set offset [expr {[dict get $corners $corner] * 1e12 - $mean}]
      set early [expr {min($early, $offset)}]
      set late [expr {max($late, $offset)}]
      incr count
      if {abs($offset) > $window_ps} {
        incr outside
      }
    }
    puts $output [format "  %-6s mean %7.1f  port registers %5d  spread %+7.1f %+7.1f  outside %d" $corner $mean $count $early $late $outside]
  }
}
close $output
puts [exec cat $report_file]
