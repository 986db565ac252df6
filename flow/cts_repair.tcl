set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join $::env(MRB_ROOT) flow cts_groups.tcl]

# ungated clock paths
# the nets from a leaf up to its group root, leaf first, or nothing where the
# walk meets a clock gate
proc cts_path {net} {
  set path {}
  while {$net ne "NULL"} {
    lappend path $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[string match *_mux.u_cell [$inst getName]]} {
      return $path
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# SRAM taps by group
# a tap is an ungated net two buffers above a register leaf
set tap_level 2
set taps {}
set register_nets {}
set seen {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  dict set register_nets [$inst getName] $net
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set path [cts_path $net]
  if {[llength $path] > $tap_level} {
    set tap [lindex $path $tap_level]
    dict set taps [clock_group_of $tap] [$tap getName] $tap
  }
}

# SRAM clocks onto the register tree
# each macro's clock pin is driven by a buffer of its own, placed at the
# nearest tap of the group subtree that clocks most of its bank's registers;
# the fakeram hold time of 50 ps is the same at every corner, so the macro is
# clocked about a buffer ahead of the registers that launch its inputs, which
# its 218 ps clock-to-output leaves room for at the capturing registers
# the buffer keeps the pin and its stub off the tap net, because hung there
# directly they slowed the registers below it by up to 130 ps
set sram_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set sram_index 0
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
  if {![dict exists $taps $group]} {
    utl::error FLW 810 "no clock tap in group $group for $bank"
  }
  set pin_box [$pin getBBox]
  set best NULL
  set best_distance 0
  dict for {name net} [dict get $taps $group] {
    set driver_box [[[$net getFirstOutput] getInst] getBBox]
    set distance [expr {abs([$driver_box xMin] - [$pin_box xMin]) + abs([$driver_box yMin] - [$pin_box yMin])}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set driver_box [[[$best getFirstOutput] getInst] getBBox]
  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_$sram_index]
  $buffer setLocation [$driver_box xMin] [$driver_box yMin]
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block sram_clock_$sram_index]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  incr sram_index
  utl::info FLW 811 "[$inst getName] clocked through [$buffer getName] from [$best getName] of $group, [expr {$best_distance / double($dbu)}] um from its driver"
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

# delay chain at a group root
proc delay_root {mux prefix count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $mux]
  set box [$inst getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  for {set index 0} {$index < $count} {incr index} {
    set root [[$inst findITerm Y] getNet]
    insert_buffer -buffer_cell $::delay_cell -net [$root getName] -location $location \
      -buffer_name ${prefix}_[incr ::delay_buffers($prefix)]
  }
}

# core group latencies
# the tree builder balances each group's subtree on its own, so the early
# groups get delay buffers at their mux roots; the target stays the latest
# group of the first pass, because adding one buffer at a time chased the
# latest group upwards
set ::delay_cell BUFx2_ASAP7_75t_L
set step_ps 17.0
set added 0
set target 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set times [clock_group_latencies core_clk]
  foreach corner {slow fast} {
    foreach group {0 1 2 3} {
      dict set mean $corner,$group [clock_mean [dict get $times $corner,core$group]]
    }
  }
  utl::info FLW 812 [format "pass %d: group means slow %s, fast %s" $pass \
    [join [lmap group {0 1 2 3} {format %.1f [dict get $mean slow,$group]}] " "] \
    [join [lmap group {0 1 2 3} {format %.1f [dict get $mean fast,$group]}] " "]]
  if {$pass == 0} {
    set target [tcl::mathfunc::max {*}[lmap group {0 1 2 3} {dict get $mean slow,$group}]]
  }
  set inserted 0
  foreach group {0 1 2 3} {
    set count [expr {round(($target - [dict get $mean slow,$group]) / $step_ps)}]
    if {$count > 0} {
      delay_root "g_group\\\[$group\\\].u_core_mux.u_cell" group_delay_$group $count
      incr inserted $count
      incr added $count
    }
  }
  if {!$inserted} {
    break
  }
  estimate_parasitics -placement
}
utl::info FLW 813 "$added group delay buffers"

# ring subtrees
# in shift mode ring group g and core group g share shift_clk g, and the ring
# subtree is far shallower, so each ring root gets a chain of delay buffers
# that brings its mean to its core group's; ring_clk is asynchronous to
# core_clk in functional mode, so the added latency costs nothing there
foreach group {0 1 2 3} {
  set chain_step_ps 20.0
  set chain 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set times [clock_group_latencies shift_clk$group]
    if {![dict exists $times slow,ring$group] || ![dict exists $times slow,core$group]} {
      break
    }
    set short {}
    foreach corner {slow fast} {
      dict set short $corner [expr {[clock_mean [dict get $times $corner,core$group]] - [clock_mean [dict get $times $corner,ring$group]]}]
    }
    utl::info FLW 814 [format "ring %d pass %d: %d buffers, short of core %d by %.1f ps slow, %.1f ps fast" \
      $group $pass $chain $group [dict get $short slow] [dict get $short fast]]
    if {$pass > 0 && $count > 0} {
      set chain_step_ps [expr {max(5.0, ($last_short - [dict get $short slow]) / $count)}]
    }
    # the first pass stops short, since the chain's step is not known yet
    if {$pass == 0} {
      set count [expr {int([dict get $short slow] / $chain_step_ps)}]
    } else {
      set count [expr {round([dict get $short slow] / $chain_step_ps)}]
    }
    if {$count <= 0} {
      break
    }
    set last_short [dict get $short slow]
    delay_root "g_group\\\[$group\\\].u_ring_mux.u_cell" ring_delay_$group $count
    incr chain $count
    estimate_parasitics -placement
  }
  if {$chain} {
    utl::info FLW 815 "ring $group: $chain delay buffers"
  }
}
detailed_placement
estimate_parasitics -placement

# timing repair
# setup first, then hold with a cap on the buffers, so that a hold miss that
# buffers cannot close stops the repair rather than the stage
repair_timing_helper -setup
if {[catch {repair_timing_helper -hold -max_buffer_percent 6} message]} {
  utl::warn FLW 816 "hold repair stopped: $message"
}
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
