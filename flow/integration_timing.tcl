# slack figures and the clock group report of one mode at one corner
source [file join $::env(MRB_ROOT) flow eco_timing.tcl]
set ::env(MRB_CLOCK_REPORT) integration_clock_groups_${mode}_$corner.rpt
source [file join $::env(MRB_ROOT) flow cts_report.tcl]

set figures [open [file join $::env(REPORTS_DIR) integration_${mode}_$corner.txt] w]
proc figure {args} {
  puts $::figures [join $args \t]
}
proc ps {value} {
  format %.1f $value
}

# clocks
# the virtual clocks of the scan ports reach no register, so they have no
# mean arrival
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} {
    continue
  }
  set sources [lmap source [get_property $clock sources] {get_full_name $source}]
  figure clock [get_property $clock name] [format %.2f [get_property $clock period]] \
    [expr {[get_property $clock is_generated] ? "generated" : "port"}] [join $sources " "]
  set reference [at_mean_arrival [get_property $clock name]]
  set at [lsearch -exact $reference -reference_pin]
  if {$at >= 0} {
    lset reference [expr {$at + 1}] [get_full_name [lindex $reference [expr {$at + 1}]]]
  }
  figure reference [get_property $clock name] $reference
}

# register clock pins by the group clock mux behind them
set registers {}
foreach pin [all_registers -clock_pins] {
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL" || [$db_pin getNet] eq "NULL"} {
    dict incr registers -
    continue
  }
  dict incr registers [clock_group_of [$db_pin getNet]]
}
dict for {group count} $registers {
  figure registers $group $count
}

# the phase counter on test_clk
set times [clock_group_latencies test_clk]
dict for {key values} $times {
  lassign [split $key ,] at group
  figure latency test_clk $group [llength $values] [ps [clock_mean $values]] \
    [ps [tcl::mathfunc::min {*}$values]] [ps [tcl::mathfunc::max {*}$values]]
}

# port registers by interface against the mean arrival of their clock
# the same selection as the port register line of the clock group report
set interfaces {
  ingress input core_clk ing_*
  ingress output core_clk ing_*
  completion input core_clk cpl_*
  completion output core_clk cpl_*
  egress0 input core_clk eg0_*
  egress0 output core_clk eg0_*
  egress1 input core_clk eg1_*
  egress1 output core_clk eg1_*
  egress2 input core_clk eg2_*
  egress2 output core_clk eg2_*
  egress3 input core_clk eg3_*
  egress3 output core_clk eg3_*
  ring input ring_clk ring_rx_*
  ring output ring_clk ring_tx_*
}
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach {interface direction clock pattern} $interfaces {
  if {![dict exists $latencies $clock]} {
    continue
  }
  set ports [get_ports -filter "direction == $direction" $pattern]
  set cells {}
  if {$direction eq "input"} {
    foreach inst [get_cells -quiet -of_objects [get_fanout -flat -endpoints_only -from $ports]] {
      dict set cells [get_full_name $inst] 1
    }
  } else {
    foreach inst [get_fanin -flat -startpoints_only -only_cells -to $ports] {
      dict set cells [get_full_name $inst] 1
    }
  }
  set arrivals {}
  dict for {pin corners} [dict get $latencies $clock] {
    lappend arrivals [expr {[dict get $corners $corner] * 1e12}]
  }
  set mean [clock_mean $arrivals]
  set window [expr {0.05 * [get_property [get_clocks $clock] period]}]
  set offsets {}
  set latest -
  set late -1e9
  dict for {pin corners} [dict get $latencies $clock] {
    set name [get_full_name [$pin instance]]
    if {![dict exists $cells $name]} {
      continue
    }
    set offset [expr {[dict get $corners $corner] * 1e12 - $mean}]
    lappend offsets $offset
    if {$offset > $late} {
      set late $offset
      set latest $name
    }
  }
  if {![llength $offsets]} {
    figure port_registers $interface $direction $clock 0 - - - - - -
    continue
  }
  set outside [llength [lmap offset $offsets {expr {abs($offset) > $window ? 1 : [continue]}}]]
  figure port_registers $interface $direction $clock [llength $offsets] [ps $mean] [ps $window] \
    [format %+.1f [tcl::mathfunc::min {*}$offsets]] [format %+.1f [tcl::mathfunc::max {*}$offsets]] $outside $latest
}

# worst endpoints and the count of each kind of miss
# find_timing_paths gives the worst path of each path group
proc worst_path {args} {
  set worst {}
  foreach path [find_timing_paths {*}$args] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  set path [worst_path -path_delay $side]
  if {$path eq ""} {
    figure endpoints $check - 0 -
    continue
  }
  # the path's figures are read before the violation count, whose search
  # frees the paths that find_timing_paths gave (in shift mode at SS the
  # endpoint read after it stopped the session with signal 6)
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  figure endpoints $check [ps $slack] [sta::endpoint_violation_count $side] $endpoint
}
foreach {check side selection point} {output_setup max -to endpoint input_hold min -from startpoint} {
  set objects [expr {$selection eq "-to" ? [all_outputs] : [all_inputs]}]
  set ports {}
  foreach path [find_timing_paths $selection $objects -path_delay $side -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    dict set ports [get_full_name [get_property $path $point]] 1
  }
  set path [worst_path $selection $objects -path_delay $side]
  if {$path eq ""} {
    figure ports $check - 0 -
    continue
  }
  figure ports $check [ps [get_property $path slack]] [dict size $ports] [get_full_name [get_property $path $point]]
}
close $figures
puts "integration_timing: $mode $corner figures in [file join $::env(REPORTS_DIR) integration_${mode}_$corner.txt]"
