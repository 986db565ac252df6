# group of each clock net
# walk up through buffers, inverters and gates to a group clock mux
proc clock_group_of {net} {
  global mrb_group_of_net
  set name [$net getName]
  if {[info exists mrb_group_of_net($name)]} {
    return $mrb_group_of_net($name)
  }
  set group -
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set inst_name [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_group\[(\d)\]\.u_(core|ring)_mux\.u_cell$} $inst_name -> index tree]} {
      set group $tree$index
    } else {
      foreach input {A CLK} {
        set iterm [$inst findITerm $input]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          set group [clock_group_of [$iterm getNet]]
          break
        }
      }
    }
  }
  set mrb_group_of_net($name) $group
  return $group
}

# register latencies of one clock in ps, as {corner,group {values}}
proc clock_group_latencies {clock} {
  global mrb_group_of_net
  array unset mrb_group_of_net
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set times {}
  if {![dict exists $latencies $clock]} {
    return $times
  }
  dict for {pin corners} [dict get $latencies $clock] {
    set group [clock_group_of [[sta::sta_to_db_pin $pin] getNet]]
    dict for {corner seconds} $corners {
      dict lappend times $corner,$group [expr {$seconds * 1e12}]
      dict lappend times $corner,all [expr {$seconds * 1e12}]
    }
  }
  return $times
}

proc clock_mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# tap of each clock net, by walking up to a net that a tap drives
proc clock_tap_of {net} {
  global mrb_tap_of_net
  set name [$net getName]
  if {[info exists mrb_tap_of_net($name)]} {
    return $mrb_tap_of_net($name)
  }
  set tap -
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^clock_tap_\d+_\d+$} [[$driver getInst] getName]]} {
    set tap [[$driver getInst] getName]
  } elseif {$driver ne "NULL"} {
    set inst [$driver getInst]
    foreach input {A CLK} {
      set iterm [$inst findITerm $input]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set tap [clock_tap_of [$iterm getNet]]
        break
      }
    }
  }
  set mrb_tap_of_net($name) $tap
  return $tap
}

# mean core_clk register latency of each tap at SS in ps
proc clock_tap_means {} {
  global mrb_tap_of_net
  array unset mrb_tap_of_net
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set times {}
  dict for {pin corners} [dict get $latencies core_clk] {
    set tap [clock_tap_of [[sta::sta_to_db_pin $pin] getNet]]
    if {$tap ne "-"} {
      dict lappend times $tap [expr {[dict get $corners slow] * 1e12}]
    }
  }
  dict map {tap values} $times {clock_mean $values}
}

# delay buffers at the inputs of the early taps, toward the latest tap of
# the first pass; a gap is rounded up to a buffer past the given fraction of
# a step, since a buffer that overshoots widens the spread by as much
proc balance_taps {prefix passes rounding update} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step_ps 18.0
  set added 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set means [clock_tap_means]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    if {$pass == 0} {
      set target $latest
    }
    utl::info FLW 812 [format "%s pass %d: %d taps, register means at SS %.1f to %.1f ps" $prefix $pass \
      [dict size $means] [tcl::mathfunc::min {*}[dict values $means]] $latest]
    set inserted 0
    dict for {tap mean} $means {
      set count [expr {int(($target - $mean) / $step_ps + 1.0 - $rounding)}]
      set inst [$block findInst $tap]
      set box [$inst getBBox]
      set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $tap/A] \
          -location $location -buffer_name ${prefix}_[incr ::delay_buffers($prefix)]
        incr inserted
      }
    }
    incr added $inserted
    if {!$inserted} {
      break
    }
    eval $update
  }
  utl::info FLW 813 "$prefix: $added delay buffers at the taps"
  return $added
}

# centre of the cells in database units
proc centre_of {insts} {
  set xs 0.0
  set ys 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
    set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {round($xs / [llength $insts])}] [expr {round($ys / [llength $insts])}]
}
