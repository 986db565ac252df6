set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join $::env(MRB_ROOT) flow cts_groups.tcl]

# ungated clock nets
# a leaf counts only if the walk up its buffers reaches a group root, not a gate
proc cts_ungated {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match *_mux.u_cell [$inst getName]]} {
      return 1
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# ungated leaves by group
set leaves {}
set register_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  dict set register_nets [$inst getName] $net
  if {![dict exists $leaves [$net getName]]} {
    dict set leaves [$net getName] [expr {[cts_ungated $net] ? [list [clock_group_of $net] $net] : {}}]
  }
}

# SRAM clocks onto the register tree
# each macro's clock pin joins the nearest ungated leaf of the group subtree
# that clocks most of its bank's registers, so that it is clocked with the
# registers beside it and its own wire stays short
foreach inst [$block getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} {
    continue
  }
  regsub {\.u_sram[^.]*\.u_macro$} [$inst getName] "" bank
  set votes {}
  dict for {name net} $register_nets {
    if {[string first "$bank." $name] == 0} {
      dict incr votes [clock_group_of $net]
    }
  }
  set group [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  set pin_box [$pin getBBox]
  set best NULL
  set best_distance 0
  dict for {name leaf} $leaves {
    if {![llength $leaf] || [lindex $leaf 0] ne $group} {
      continue
    }
    set net [lindex $leaf 1]
    set driver_box [[[$net getFirstOutput] getInst] getBBox]
    set distance [expr {abs([$driver_box xMin] - [$pin_box xMin]) + abs([$driver_box yMin] - [$pin_box yMin])}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 810 "no ungated leaf of the group that clocks $bank"
  }
  $pin connect $best
  utl::info FLW 811 "[$inst getName] clocked from [$best getName] of $group, [expr {$best_distance / double($dbu)}] um from its driver"
}

# constraints with the built tree
# the port delays count from the mean register arrival, so the constraints
# are read again now that the tree exists; SDC_FILE is unset at this stage
set ::clock_tree_built 1
read_sdc $::env(MRB_FLOW_SDC)
set_propagated_clock [all_clocks]

# scan_en is held by case analysis in both signed-off modes and only left
# free here for its fanout tree, so its hold against the built tree is not
# repaired, which would only fill that tree with delay buffers
set_false_path -hold -from [get_ports scan_en]

set_wire_rc -clock -layer M5
estimate_parasitics -placement

# group latencies
# the tree builder balances each group's subtree on its own, so the four core
# groups are matched here by delay buffers at the roots of the early ones, one
# at a time; a group gets one only while it lags the latest by more than about
# half a buffer at either corner, so that the latest group is not chased
# upwards
set balance_ps 10.0
set delay_cell BUFx2_ASAP7_75t_L
set added 0
for {set pass 0} {$pass < 16} {incr pass} {
  set times [clock_group_latencies core_clk]
  set late {}
  foreach corner {slow fast} {
    set latest 0.0
    for {set group 0} {$group < 4} {incr group} {
      dict set mean $corner,$group [clock_mean [dict get $times $corner,core$group]]
      set latest [expr {max($latest, [dict get $mean $corner,$group])}]
    }
    dict set late $corner $latest
  }
  set worst -1
  set worst_short 0.0
  for {set group 0} {$group < 4} {incr group} {
    set short_slow [expr {[dict get $late slow] - [dict get $mean slow,$group]}]
    set short_fast [expr {[dict get $late fast] - [dict get $mean fast,$group]}]
    set short [expr {max($short_slow, $short_fast)}]
    if {$short > $worst_short} {
      set worst $group
      set worst_short $short
    }
  }
  utl::info FLW 812 [format "pass %d: group means slow %s, fast %s" $pass \
    [join [lmap group {0 1 2 3} {format %.1f [dict get $mean slow,$group]}] " "] \
    [join [lmap group {0 1 2 3} {format %.1f [dict get $mean fast,$group]}] " "]]
  if {$worst < 0 || $worst_short <= $balance_ps} {
    break
  }
  set mux [$block findInst "g_group\\\[$worst\\\].u_core_mux.u_cell"]
  set root [[$mux findITerm Y] getNet]
  set box [$mux getBBox]
  insert_buffer -buffer_cell $delay_cell -net [$root getName] \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name group_delay_${worst}_$added
  incr added
  estimate_parasitics -placement
}
utl::info FLW 813 "$added group delay buffers"
detailed_placement
estimate_parasitics -placement

# timing repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# tree figures
source [file join $::env(MRB_ROOT) flow cts_report.tcl]
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
report_worst_slack -max
report_worst_slack -min
report_tns
