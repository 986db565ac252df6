set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join $::env(MRB_ROOT) flow cts_groups.tcl]

for {set group 0} {$group < 4} {incr group} {
  [$block findInst "g_group\\\[$group\\\].u_ring_mux.u_cell"] setPlacementStatus PLACED
}

# clock gates up one level
# a gate is a sink of the leaf that the tree builder gave it, which would put
# its registers a gate later than the leaf's own registers; the gates of a
# leaf move to a copy of its buffer fed from the net above the one that feeds
# it, so that buffer and gate take two stages as the leaf's buffers do, and
# a leaf buffer left without loads goes; one or two gates among registers
# move up to the leaf buffer's own input instead, where they load it little,
# and so do gates whose leaf hangs right on a tap
set lifted 0
set split 0
set emptied 0
set gates_of {}
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]] && ![string match u_shift_clock.* [$gate getName]]} {
    set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
        && ![string match clock_tap_* [[$driver getInst] getName]]} {
      dict lappend gates_of [$driver getInst] $gate
    }
  }
}
dict for {buffer gates} $gates_of {
  set leaf [[$buffer findITerm Y] getNet]
  set above [[$buffer findITerm A] getNet]
  set loads [llength [lmap iterm [$leaf getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
  set upper [$above getFirstOutput]
  set top [expr {$upper eq "NULL" || [string match clock_tap_* [[$upper getInst] getName]]
    || ![string match BUF* [[[$upper getInst] getMaster] getName]]}]
  if {$top || ([llength $gates] <= 2 && $loads > [llength $gates])} {
    foreach gate $gates {
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $above
      incr lifted
    }
  } else {
    set copy [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_gates"]
    set net [odb::dbNet_create $block "[$leaf getName]_gates"]
    $net setSigType CLOCK
    [$copy findITerm A] connect [[[$upper getInst] findITerm A] getNet]
    [$copy findITerm Y] connect $net
    foreach gate $gates {
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $net
    }
    $copy setLocation {*}[centre_of $gates]
    $copy setPlacementStatus PLACED
    incr split
  }
  if {![llength [lmap iterm [$leaf getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf
    incr emptied
  }
}
utl::info FLW 805 "clock gates: $lifted moved up to their leaf buffer's input, $split leaf buffers copied one level up for their gates, $emptied leaf buffers left without loads removed"

# SRAM clocks onto the register tree
# each macro's clock pin gets a buffer of its own, fed from the tree a gate
# ahead of the registers that launch the macro's inputs, because the fakeram
# needs 50 ps of hold at every corner; a tap chosen by the bank's registers
# instead clocked a descriptor macro 130 ps after its launchers
# the buffer stands halfway between the feed net's driver and the macro,
# because a buffer at the macro pin hung up to 140 um of wire on the feed net
# and made its registers 100 ps late at global route, and one beside the
# driver left up to 90 um of wire into the macro's clock pin at 94 ps of slew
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
# takes the net above the gate's own feed, since a macro behind the bank's
# write gate would see no clock for its reads, and a macro on the gate's own
# feed would be clocked no earlier than the gate; an ungated register gives
# the net above its leaf
proc sram_feed_net {register} {
  set leaf [[$register findITerm CLK] getNet]
  set net $leaf
  set above NULL
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set source [[$net getFirstOutput] getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set gate_clock [[$source findITerm CLK] getNet]
      set feeder [$gate_clock getFirstOutput]
      if {$feeder ne "NULL" && [string match BUF* [[[$feeder getInst] getMaster] getName]]} {
        return [[[$feeder getInst] findITerm A] getNet]
      }
      return $gate_clock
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

# the buffer stands three quarters of the way to the macro, since the macro's
# 25 fF clock pin behind 20 um of wire took a BUFx12 to 68 ps of slew at SS
set sram_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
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
  $buffer setLocation [expr {([$driver_box xMin] + 3 * [$pin_box xMin]) / 4}] [expr {([$driver_box yMin] + 3 * [$pin_box yMin]) / 4}]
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
# the group muxes stand 130 um or more from the clock pins on the south edge,
# and the port's own driver cannot drive that wire within the clock-path slew
# limit, so each clock port gets a buffer at its pin, and a trunk buffer where
# the channel or the west corner opens above the macro row
set row_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
  }
}
foreach port {core_clk ring_clk test_clk} {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [[$bterm getNet] getName] -location [list $x $y] \
    -buffer_name clock_port_buffer_$port
  set port_buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set port_net [[$port_buffer findITerm Y] getNet]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [$port_net getName] \
    -location [list $x [expr {$row_top / double($dbu) + 1.0}]] -buffer_name clock_trunk_buffer_$port
}
detailed_placement
estimate_parasitics -placement

# clock-path slew
# repaired at the slow corner before the taps are balanced, to the tree's
# own target 15 ps under the SDC's limit, since routed wires come out longer
# than the estimate
set sdc [open [file join $::env(MRB_ROOT) constraints func.sdc]]
if {![regexp -line {^set_max_transition -clock_path ([0-9.]+) } [read $sdc] -> slew_limit_ps]} {
  utl::error FLW 818 "constraints/func.sdc sets no clock-path slew limit"
}
close $sdc
source [file join $::env(MRB_ROOT) flow clock_slew.tcl]
clock_slew_repair [expr {$slew_limit_ps - 15}] {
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
    # each buffer goes in at the mux, so the first one of a chain ends up as
    # its last stage and drives the root's wire to the sinks: a BUFx2 there
    # left 83 ps of slew at the tree pin 58 um away on a global-route trial
    set cell [expr {[info exists ::delay_buffers($prefix)] ? $::delay_cell : "BUFx12_ASAP7_75t_L"}]
    insert_buffer -buffer_cell $cell -net [$root getName] -location $location \
      -buffer_name ${prefix}_[incr ::delay_buffers($prefix)]
  }
}

# clock gate latencies
# a gate whose registers' mean at SS lies more than half a delay buffer before
# its tap's mean gets delay buffers at its clock input; a gate more than 25 ps
# after it, behind a buffer that drives nothing else, has that buffer fed from
# the net above its driver, which takes one stage out of its path
set step_ps 18.0
for {set pass 0} {$pass < 3} {incr pass} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set arrival {}
  dict for {pin corners} [dict get $latencies core_clk] {
    dict set arrival [[[sta::sta_to_db_pin $pin] getInst] getName] [expr {[dict get $corners slow] * 1e12}]
  }
  set tap_means [clock_tap_means]
  set delayed 0
  set lifted 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [string match u_shift_clock.* [$gate getName]]} {
      continue
    }
    set values {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      set name [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && [dict exists $arrival $name]} {
        lappend values [dict get $arrival $name]
      }
    }
    set tap [clock_tap_of [[$gate findITerm CLK] getNet]]
    if {![llength $values] || ![dict exists $tap_means $tap]} {
      continue
    }
    set offset [expr {[clock_mean $values] - [dict get $tap_means $tap]}]
    if {$offset < -$step_ps / 2} {
      set box [$gate getBBox]
      set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      for {set index 0} {$index < round(-$offset / $step_ps)} {incr index} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [$gate getName]/CLK] \
          -location $location -buffer_name gate_delay_[incr ::delay_buffers(gate_delay)]
      }
      incr delayed
    } elseif {$offset > 25.0} {
      set feed [[$gate findITerm CLK] getNet]
      set driver [[$feed getFirstOutput] getInst]
      set loads [llength [lmap iterm [$feed getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
      set above [[$driver findITerm A] getNet]
      set parent [[$above getFirstOutput] getInst]
      if {$loads == 1 && [string match BUF* [[$driver getMaster] getName]]
          && [string match BUF* [[$parent getMaster] getName]] && ![regexp {^clock_tap_} [$parent getName]]} {
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect [[$parent findITerm A] getNet]
        incr lifted
      }
    }
  }
  utl::info FLW 807 "clock gate pass $pass: $delayed gates delayed, $lifted gates lifted one stage"
  if {!$delayed && !$lifted} {
    break
  }
  estimate_parasitics -placement
}

# tap latencies
# every tap tree is balanced on its own, so the early taps get delay buffers
# at their inputs until each tap's register mean at SS lies within half a
# buffer of the latest tap's; the core groups and the port bands then share
# one mean
balance_taps tap_delay 4 0.5 {
  estimate_parasitics -placement
}
foreach group {0 1 2 3} {
  set times [clock_group_latencies core_clk]
  utl::info FLW 814 [format "core group %d mean %.1f ps at SS, %.1f ps at FF" $group \
    [clock_mean [dict get $times slow,core$group]] [clock_mean [dict get $times fast,core$group]]]
}

# ring subtrees
# in shift mode ring group g and core group g share shift_clk g, and the ring
# subtree is far shallower, so each ring root gets a chain of delay buffers
# that brings its mean to its core group's; ring_clk is asynchronous to
# core_clk in functional mode, so the added latency costs nothing there
set ::delay_cell BUFx2_ASAP7_75t_L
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
    utl::info FLW 806 [format "ring %d pass %d: %d buffers, short of core %d by %.1f ps slow, %.1f ps fast" \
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
