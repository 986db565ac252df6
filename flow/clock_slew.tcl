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

# pins in groups at most a given width across, seeded from the west
proc clock_pin_clusters {pins dbu width} {
  set located {}
  foreach pin $pins {
    lappend located [list $pin {*}[clock_pin_centre [list $pin] $dbu]]
  }
  set clusters {}
  foreach entry [lsort -real -index 1 $located] {
    lassign $entry pin x y
    set placed 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index] seed_x seed_y members
      if {abs($x - $seed_x) <= $width && abs($y - $seed_y) <= $width / 2.0} {
        lset clusters $index [list $seed_x $seed_y [linsert $members end $pin]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list $x $y [list $pin]]
    }
  }
  return [lmap cluster $clusters {lindex $cluster 2}]
}

proc clock_pin_centre {pins dbu} {
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# each tree cell that drives a pin over the limit is sized up one step of its
# family's ladder; where its driver is at the largest size or off the ladder,
# or is no buffer or gate, the pins over the limit are split into groups at
# most 30 um across, each taken over by a buffer halfway between the driver
# and the group; with insert at 0 the repair only sizes, for a session whose
# parasitics were read from a SPEF, where a new net has none
# the default ladder is the tree stage's, which has no BUFx3, x4f, x5, x6f,
# x10 or x12f, so a driver of those sizes is never sized
proc clock_slew_repair {limit update {insert 1} {buffer_sizes {BUFx2 BUFx4 BUFx8 BUFx12 BUFx16f BUFx24}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ladders [list BUF $buffer_sizes ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}]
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

    # one insertion for each wire and for the nets it makes, since a second
    # buffer on a wire that the first could not fix built chains of three
    # that made their registers up to 150 ps late
    set treated 0
    dict for {name pins} $misses {
      if {[dict exists $::clock_slew_treated $name]} {
        continue
      }
      dict set ::clock_slew_treated $name 1
      incr treated
      set box [[[$block findNet $name] getFirstOutput] getBBox]
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      foreach cluster [clock_pin_clusters $pins $dbu $::clock_slew_cluster_um] {
        lassign [clock_pin_centre $cluster $dbu] x y
        set x [expr {($x + $driver_x) / 2}]
        set y [expr {($y + $driver_y) / 2}]
        set buffer_name clock_slew_buffer_[incr ::clock_slew_buffers]
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net $name -load_pins $cluster -location [list $x $y] \
          -buffer_name $buffer_name
        set new_net [[sta::sta_to_db_pin [lindex $cluster 0]] getNet]
        if {[$new_net getName] eq $name} {
          utl::error FLW 820 "insert_buffer left the pins of $name on it"
        }
        dict set ::clock_slew_treated [$new_net getName] 1
      }
    }
    if {!$treated} {
      break
    }
    utl::info FLW 817 "clock-path slew pass $pass: [dict size $misses] nets with pins over $limit ps, buffers for the pin groups of $treated nets"
    eval $update
  }
  set misses [clock_slew_misses $limit]
  utl::info FLW 819 "clock-path slew: $::clock_slew_buffers buffers added, [dict size $misses] nets left with pins over $limit ps"
}
set ::clock_slew_buffers 0
set ::clock_slew_treated {}
set ::clock_slew_cluster_um 30.0
