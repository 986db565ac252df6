# clock pins over the limit, as {net {pins}}, from a session with the
# constraints and parasitics loaded
proc clock_slew_misses {limit} {
  set misses {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin] || [get_property $pin slew_max] <= $limit} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[$net getFirstOutput] ne "NULL"} {
      dict lappend misses [$net getName] $pin
    }
  }
  return $misses
}

# each tree cell that drives a pin over the limit is sized up one step; where
# its driver is at the largest size or is no buffer or gate, the pins over the
# limit sit at the end of a wire that it cannot drive within the limit, so a
# buffer halfway along that wire takes them over; with insert at 0 the repair
# only sizes, for a session whose parasitics were read from a SPEF, where a
# new net has none
proc clock_slew_repair {limit update {insert 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ladders {BUF {BUFx2 BUFx4 BUFx8 BUFx12 BUFx16f BUFx24} ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}}
  for {set pass 0} {$pass < 10} {incr pass} {
    set misses [clock_slew_misses $limit]
    if {![dict size $misses]} {
      break
    }

    # sizing first, since the resizer's insert_buffer needs parasitics that
    # are up to date with every swapped master
    set sized 0
    set fixed {}
    dict for {name pins} $misses {
      set inst [[[$block findNet $name] getFirstOutput] getInst]
      if {[regexp {^(BUF|ICG)(x[0-9]+f?)_(.*)$} [[$inst getMaster] getName] -> family size suffix]} {
        set ladder [dict get $ladders $family]
        set step [lsearch $ladder $family$size]
        if {$step >= 0 && $step < [llength $ladder] - 1} {
          $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$step + 1}]]_$suffix]
          incr sized
        }
      }
    }
    if {$sized} {
      utl::info FLW 817 "clock-path slew pass $pass: [dict size $misses] nets with pins over $limit ps, $sized drivers sized up"
      eval $update
      continue
    }
    if {!$insert} {
      break
    }

    dict for {name pins} $misses {
      set xs {}
      set ys {}
      foreach pin $pins {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
      set box [[[$block findNet $name] getFirstOutput] getBBox]
      set location [list [expr {([tcl::mathop::+ {*}$xs] / [llength $xs] + ([$box xMin] + [$box xMax]) / 2.0 / $dbu) / 2}] \
        [expr {([tcl::mathop::+ {*}$ys] / [llength $ys] + ([$box yMin] + [$box yMax]) / 2.0 / $dbu) / 2}]]
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net $name -load_pins $pins -location $location \
        -buffer_name clock_slew_buffer_[incr ::clock_slew_buffers]
    }
    utl::info FLW 817 "clock-path slew pass $pass: [dict size $misses] nets with pins over $limit ps, a buffer on each"
    eval $update
  }
  set misses [clock_slew_misses $limit]
  utl::info FLW 819 "clock-path slew: $::clock_slew_buffers buffers added, [dict size $misses] nets left with pins over $limit ps"
}
set ::clock_slew_buffers 0
