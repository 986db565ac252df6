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
# the registers of each port interface against the mean core_clk arrival, in
# a window of 5% of the period
source [file join $::env(MRB_ROOT) flow port_registers.tcl]
set port_interface {}
dict for {name entry} [port_registers] {
  dict set port_interface [string map {\\ {}} $name] [lindex $entry 1]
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
  puts $output [format "core_clk port registers against the mean, window %.1f ps: registers, min, mean, max, outside" $window_ps]
  dict for {corner values} $means {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set offsets {}
    dict for {pin corners} $clock_pins {
      set name [get_full_name [$pin instance]]
      if {[dict exists $port_interface $name]} {
        set offset [expr {[dict get $corners $corner] * 1e12 - $mean}]
        dict lappend offsets [dict get $port_interface $name] $offset
        dict lappend offsets all $offset
      }
    }
    puts $output [format "  %-6s mean %7.1f" $corner $mean]
    foreach interface [lsort [dict keys $offsets]] {
      set values [dict get $offsets $interface]
      set outside [llength [lmap value $values {expr {abs($value) > $window_ps ? 1 : [continue]}}]]
      puts $output [format "    %-5s %5d %+7.1f %+7.1f %+7.1f %5d" $interface [llength $values] \
        [tcl::mathfunc::min {*}$values] [clock_mean $values] [tcl::mathfunc::max {*}$values] $outside]
    }
  }
}
# leaf nets and clock-pin slew
# the longest leaf by the bounding box of its pins, and the worst slew at a
# register clock pin over the loaded corners
set dbu [$block getDbUnitsPerMicron]
set longest 0.0
set longest_net -
set longest_fanout 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
    if {[$iterm isInputSignal] && [regexp {^(SDFH|DFF|DLL)} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {!$registers} {
    continue
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span > $longest} {
    set longest $span
    set longest_net [$net getName]
    set longest_fanout $registers
  }
}
puts $output [format "longest leaf net %s, %d registers over %.1f um (half perimeter)" $longest_net $longest_fanout $longest]
set worst_slew 0.0
set worst_slew_pin -
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
}
puts $output [format "worst register clock-pin slew %.1f ps at %s" $worst_slew $worst_slew_pin]
set tree_pins 0
set over 0
set worst_slew 0.0
set worst_slew_pin -
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} {
    continue
  }
  incr tree_pins
  set slew [get_property $pin slew_max]
  if {$slew > 45.0} {
    incr over
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
}
puts $output [format "worst tree-pin slew %.1f ps at %s, %d of %d clock input pins over 45 ps" $worst_slew $worst_slew_pin $over $tree_pins]
close $output
puts [exec cat $report_file]
