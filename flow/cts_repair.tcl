set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join $::env(MRB_ROOT) flow cts_groups.tcl]

# SRAM clocks onto the register tree
# each macro's clock pin gets a buffer of its own, fed from the tree a gate
# ahead of the registers that launch the macro's inputs, because the fakeram
# needs 50 ps of hold at every corner; a tap chosen by the bank's registers
# instead clocked a descriptor macro 130 ps after its launchers
# the buffer stands beside the feed net's driver and drives the long wire to
# the macro itself, because a buffer at the macro pin hung up to 140 um of wire
# on a leaf net and made that leaf's registers 100 ps late at global route
proc sram_launch_registers {inst} {
  set registers {}
  set seen {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      dict set seen [$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      set master [$source getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[regexp {^(SDFH|DFF|DLL|DHL)} [$master getName]]} {
        dict set registers [$source getName] $source
        continue
      }
      foreach input [$source getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    set nets $next
  }
  return [dict values $registers]
}

# the walk goes up through the tree buffers to the register's clock gate and
# takes its ungated side, since a macro behind the bank's write gate would see
# no clock for its reads; an ungated register gives the net above its leaf
proc sram_feed_net {register} {
  set leaf [[$register findITerm CLK] getNet]
  set net $leaf
  set above NULL
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set source [[$net getFirstOutput] getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      return [[$source findITerm CLK] getNet]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      break
    }
    set net [[$source findITerm A] getNet]
    if {$above eq "NULL"} {
      set above $net
    }
  }
  return $above
}

set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_index 0
foreach inst [$block getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} {
    continue
  }
  set launch [sram_launch_registers $inst]
  set votes {}
  foreach register $launch {
    set net [sram_feed_net $register]
    if {$net ne "NULL" && [clock_group_of $net] ne "-"} {
      dict incr votes [$net getName]
    }
  }
  if {![dict size $votes]} {
    utl::error FLW 810 "no clock net found above the [llength $launch] registers that launch [$inst getName]"
  }
  set feed_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  set feed [$block findNet $feed_name]
  set pin_box [$pin getBBox]
  set driver_box [[[$feed getFirstOutput] getInst] getBBox]
  set distance [expr {(abs([$driver_box xMin] - [$pin_box xMin]) + abs([$driver_box yMin] - [$pin_box yMin])) / double($dbu)}]
  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$sram_index]
  $buffer setLocation [$driver_box xMin] [$driver_box yMin]
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block sram_clock_$sram_index]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  incr sram_index
  utl::info FLW 811 [format "%s clocked through %s from %s (%s, %d of %d launching registers), %.1f um from its driver" \
    [$inst getName] [$buffer getName] $feed_name [clock_group_of $feed] [dict get $votes $feed_name] [llength $launch] $distance]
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

# clock port buffers
# the tree's root buffer stands among the group muxes, up to 110 um from the
# clock port, and the port's own driver cannot drive that wire within the
# clock-path slew limit, so each clock port gets a buffer at its pin
foreach port {core_clk ring_clk test_clk} {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [[$bterm getNet] getName] -location [list $x $y] \
    -buffer_name clock_port_buffer_$port
}
detailed_placement
estimate_parasitics -placement

# clock-path slew
# repaired at the slow corner before the groups are balanced
set sdc [open [file join $::env(MRB_ROOT) constraints func.sdc]]
if {![regexp -line {^set_max_transition -clock_path ([0-9.]+) } [read $sdc] -> slew_limit_ps]} {
  utl::error FLW 818 "constraints/func.sdc sets no clock-path slew limit"
}
close $sdc
source [file join $::env(MRB_ROOT) flow clock_slew.tcl]
clock_slew_repair $slew_limit_ps {
  detailed_placement
  estimate_parasitics -placement
}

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
