set block [ord::get_db_block]
set db [ord::get_db]
set chains_per_group 8

proc scan_plain_name {inst} {
  string map {\\ {} / .} [$inst getName]
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_net_for {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# group clock roots
set mux_insts {}
foreach inst [$block getInsts] {
  if {[regexp {^g_group\[(\d)\]\.u_(core|ring)_mux\.u_cell$} [scan_plain_name $inst] -> group tree]} {
    dict set mux_insts $tree,$group $inst
  }
}
set root_net {}
foreach tree {core ring} {
  for {set group 0} {$group < 4} {incr group} {
    if {![dict exists $mux_insts $tree,$group]} {
      utl::error FLW 711 "scan_stitch: g_group\[$group\].u_${tree}_mux is missing; it must be kept through synthesis and eliminate_dead_logic"
    }
    set inst [dict get $mux_insts $tree,$group]
    dict set root_net $tree,$group [scan_net_for $block [$inst findITerm Y] scan_${tree}_root_$group]
  }
}
set tree_of_root [dict create [[dict get $root_net core,0] getName] core [[dict get $root_net ring,0] getName] ring]

# placement from the stage, or a fresh one where the pins were placed
# early and the stage skipped global placement
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  puts "scan_stitch: $unplaced instances unplaced, running global placement"
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# registers and their trees
set scan_flops {}
set plain_flops {}
set tree_of {}
set gate_of {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDFH|DFF|ASYNC_DFF)} $master]} {
    continue
  }
  if {[regexp {^u_shift_clock\.} [scan_plain_name $inst]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set gate NULL
  set driver [expr {$clock_net eq "NULL" ? "NULL" : [$clock_net getFirstOutput]}]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set gate [$driver getInst]
    set clock_net [[$gate findITerm CLK] getNet]
  }
  if {$clock_net eq "NULL" || ![dict exists $tree_of_root [$clock_net getName]]} {
    utl::error FLW 712 "scan_stitch: [scan_plain_name $inst] is not clocked from group 0's core or ring mux"
  }
  dict set tree_of $inst [dict get $tree_of_root [$clock_net getName]]
  dict set gate_of $inst $gate
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } else {
    lappend plain_flops $inst
  }
}
if {[llength $scan_flops] < 4 * $chains_per_group} {
  utl::error FLW 713 "scan_stitch: only [llength $scan_flops] scan flops"
}

# four regions of equal scan-flop count: halves at the x median, then
# quarters at each half's y median
set by_x {}
foreach inst $scan_flops {
  lassign [scan_center $inst] x y
  lappend by_x [list $inst $x $y]
}
set by_x [lsort -integer -index 1 $by_x]
set half [expr {[llength $by_x] / 2}]
set x_cut [expr {([lindex $by_x $half-1 1] + [lindex $by_x $half 1]) / 2}]
set y_cut {}
set group_of {}
foreach side {0 1} part [list [lrange $by_x 0 $half-1] [lrange $by_x $half end]] {
  set part [lsort -integer -index 2 $part]
  set quarter [expr {[llength $part] / 2}]
  lappend y_cut [expr {([lindex $part $quarter-1 2] + [lindex $part $quarter 2]) / 2}]
  set index 0
  foreach item $part {
    dict set group_of [lindex $item 0] [expr {2 * $side + ($index >= $quarter)}]
    incr index
  }
}
foreach inst $plain_flops {
  lassign [scan_center $inst] x y
  set side [expr {$x >= $x_cut}]
  dict set group_of $inst [expr {2 * $side + ($y >= [lindex $y_cut $side])}]
}

# clocks onto the group roots
set gate_members {}
foreach inst [concat $scan_flops $plain_flops] {
  set group [dict get $group_of $inst]
  set gate [dict get $gate_of $inst]
  if {$gate eq "NULL"} {
    [$inst findITerm CLK] connect [dict get $root_net [dict get $tree_of $inst],$group]
  } else {
    dict lappend gate_members $gate $group $inst
  }
}

# a gate whose registers span groups is cloned once per extra group
set clones 0
dict for {gate members} $gate_members {
  set count {0 0 0 0}
  foreach {group inst} $members {
    lset count $group [expr {[lindex $count $group] + 1}]
  }
  set home [lsearch -exact $count [tcl::mathfunc::max {*}$count]]
  set tree [dict get $tree_of [lindex $members 1]]
  [$gate findITerm CLK] connect [dict get $root_net $tree,$home]
  set gclk [[$gate findITerm GCLK] getNet]
  for {set group 0} {$group < 4} {incr group} {
    if {$group == $home || [lindex $count $group] == 0} {
      continue
    }
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_group$group"]
    foreach pin {ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$clone findITerm $pin] connect $net
      }
    }
    [$clone findITerm CLK] connect [dict get $root_net $tree,$group]
    set clone_net [odb::dbNet_create $block "[$gclk getName]_group$group"]
    [$clone findITerm GCLK] connect $clone_net
    set sum_x 0
    set sum_y 0
    foreach {member_group inst} $members {
      if {$member_group == $group} {
        [$inst findITerm CLK] connect $clone_net
        lassign [scan_center $inst] x y
        incr sum_x $x
        incr sum_y $y
      }
    }
    $clone setLocation [expr {$sum_x / [lindex $count $group]}] [expr {$sum_y / [lindex $count $group]}]
    $clone setPlacementStatus PLACED
    incr clones
  }
}

# old constant drivers of scan_out, with the buffers and tie cells behind
# them once nothing else reads them
set ties_removed 0
set dead_candidates {}
for {set chain 0} {$chain < 4 * $chains_per_group} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    utl::error FLW 714 "scan_stitch: no port scan_out\[$chain\]"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    $port connect [odb::dbNet_create $block "scan_out_$chain"]
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      lappend dead_candidates [$iterm getInst]
    }
  }
  if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 1} {
    $port disconnect
    $port connect [odb::dbNet_create $block "scan_out_$chain"]
  }
}
set destroyed {}
while {[llength $dead_candidates] > 0} {
  set inst [lindex $dead_candidates 0]
  set dead_candidates [lrange $dead_candidates 1 end]
  if {[dict exists $destroyed $inst] || ![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  set inputs {}
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend nets $net
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set used 1
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        set used 1
      }
    } else {
      lappend inputs $net
    }
  }
  if {$used} {
    continue
  }
  foreach net $inputs {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend dead_candidates [$driver getInst]
    }
  }
  odb::dbInst_destroy $inst
  dict set destroyed $inst 1
  incr ties_removed
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# chains in placement order: each group is cut into eight strips of equal
# count across its longer side, and each strip is walked along it; ring
# flops follow the core flops of their strip, so a chain changes tree once
set description {}
set lengths {}
set latches 0
for {set group 0} {$group < 4} {incr group} {
  set members {}
  set x_min 1e12
  set x_max -1e12
  set y_min 1e12
  set y_max -1e12
  foreach inst $scan_flops {
    if {[dict get $group_of $inst] == $group} {
      lassign [scan_center $inst] x y
      lappend members [list $inst $x $y]
      set x_min [expr {min($x_min, $x)}]
      set x_max [expr {max($x_max, $x)}]
      set y_min [expr {min($y_min, $y)}]
      set y_max [expr {max($y_max, $y)}]
    }
  }
  set along [expr {$x_max - $x_min >= $y_max - $y_min ? 1 : 2}]
  set across [expr {3 - $along}]
  set members [lsort -integer -index $across $members]
  set size [llength $members]

  for {set strip 0} {$strip < $chains_per_group} {incr strip} {
    set chain [expr {$chains_per_group * $group + $strip}]
    set first [expr {$strip * $size / $chains_per_group}]
    set last [expr {($strip + 1) * $size / $chains_per_group - 1}]
    set order [lsort -integer -index $along [lrange $members $first $last]]
    if {$strip % 2} {
      set order [lreverse $order]
    }
    set core_part {}
    set ring_part {}
    foreach item $order {
      set inst [lindex $item 0]
      lappend [dict get $tree_of $inst]_part $inst
    }
    set elements [concat $core_part $ring_part]

    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      utl::error FLW 715 "scan_stitch: no port scan_in\[$chain\]"
    }
    set previous_net [$port getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_in_$chain"]
      $port connect $previous_net
    }

    # the ports were buffered before global placement, ahead of this stitch,
    # so each scan input gets its buffer here, as each scan output does below
    regexp {_ASAP7_75t_(\w+)$} [[[lindex $elements 0] getMaster] getName] -> vt
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_$vt] "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $previous_net
    set previous_net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    [$buffer findITerm Y] connect $previous_net
    lassign [scan_center [lindex $elements 0]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # scan input delay
    # the tester changes scan_in 0.2 ns after the test_clk edge at the port,
    # and the shift clock reaches the chain's first flop up to 690 ps after
    # that edge at SS, so the input gets eight HB4xp67 (about 520 ps at SS and
    # 280 ps at FF) ahead of the hold repairs, which did not converge on these
    # 32 single-load nets after the clock tree
    for {set stage 0} {$stage < 8} {incr stage} {
      set delay [odb::dbInst_create $block [$db findMaster HB4xp67_ASAP7_75t_L] "scan_in_delay_${chain}_$stage"]
      [$delay findITerm A] connect $previous_net
      set previous_net [odb::dbNet_create $block "scan_in_${chain}_delay_$stage"]
      [$delay findITerm Y] connect $previous_net
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
    }
    set previous_tree [dict get $tree_of [lindex $elements 0]]
    set previous_inst NULL
    set parity 0
    set lines {}
    foreach inst $elements {
      set tree [dict get $tree_of $inst]
      regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt

      # the lockup latch is open while the launching tree's clock is low,
      # so the capturing tree sees the new bit half a shift period late
      if {$tree ne $previous_tree} {
        set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$vt] "scan_lockup_${chain}_$latches"]
        [$latch findITerm CLK] connect [dict get $root_net $previous_tree,$group]
        [$latch findITerm D] connect $previous_net
        set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
        [$latch findITerm Q] connect $previous_net
        lassign [scan_center $previous_inst] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        lappend lines "latch [scan_plain_name $latch] DLLx1_ASAP7_75t_$vt $previous_tree 0 $parity"
        incr latches
        set previous_tree $tree
      }

      [$inst findITerm SI] connect $previous_net
      set previous_net [scan_net_for $block [$inst findITerm QN] "scan_q_[$inst getId]"]
      set parity [expr {1 - $parity}]
      lappend lines "flop [scan_plain_name $inst] [[$inst getMaster] getName] $tree 1 $parity"
      set previous_inst $inst
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_$vt] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect [$port getNet]
    lassign [scan_center $previous_inst] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    lappend lengths [llength $elements]
    lappend description "chain $chain group $group scan_in scan_in\[$chain\] scan_out scan_out\[$chain\] length [llength $elements] out_parity $parity"
    foreach line $lines {
      lappend description "  $line"
    }
  }
}

# chain description for the shift simulation and the floorplan check
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set stream [open $chain_file w]
puts $stream "# generated by flow/scan_stitch.tcl"
puts $stream "# chain C group G scan_in PORT scan_out PORT length N out_parity P"
puts $stream "#   kind instance cell tree inverts parity_after, from scan_in to scan_out"
puts $stream [join $description \n]
close $stream

set count {}
for {set group 0} {$group < 4} {incr group} {
  set scan 0
  set plain 0
  set ring 0
  foreach inst $scan_flops {
    if {[dict get $group_of $inst] == $group} {
      incr scan
      if {[dict get $tree_of $inst] eq "ring"} {
        incr ring
      }
    }
  }
  foreach inst $plain_flops {
    if {[dict get $group_of $inst] == $group} {
      incr plain
    }
  }
  puts "scan_stitch: group $group: [expr {$scan + $plain}] registers, $scan scan flops ($ring on the ring tree), $plain kept out of the chains"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan_stitch: [llength $lengths] chains, lengths $shortest to $longest ([format %.2f [expr {100.0 * ($longest - $shortest) / $longest}]]%)"
puts "scan_stitch: lengths $lengths"
puts "scan_stitch: $latches lockup latches, $clones clock gates cloned, $ties_removed constant drivers removed"
puts "scan_stitch: chains written to $chain_file"
if {$longest - $shortest > 0.01 * $longest} {
  utl::error FLW 716 "scan_stitch: chain lengths differ by more than 1%"
}
