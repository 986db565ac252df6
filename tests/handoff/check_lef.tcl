source [file join [file dirname [info script]] .. .. flow check_report.tcl]

proc finish {} {
  global misses
  if {$misses > 0} {
    puts "check_lef: $misses misses"
    exit 1
  }
  puts "check_lef: abstract matches the layout"
  exit 0
}

# layout, then the abstract beside it
read_db $::env(MRB_HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set lef $::env(MRB_HANDOFF_LEF)

utl::teeStringBegin
set failed [catch {read_lef -library $lef} error]
set log [utl::teeStringEnd]
set complaints [regexp -all -line {^\[(WARNING|ERROR)} $log]
if {$failed} {
  miss "read_lef stopped on $lef: $error"
}
if {$complaints > 0} {
  miss "$complaints warnings or errors while reading $lef"
}
set master [[ord::get_db] findMaster trowel_mrb]
if {$master eq "NULL"} {
  miss "$lef holds no macro trowel_mrb"
  finish
}
if {!$failed && $complaints == 0} {
  pass "$lef read without warnings"
}

# outline and keep-out
set keepout [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]
set keepout_left [expr {[$die xMax] - $keepout}]
set keepout_bottom [expr {[$die yMax] - $keepout}]
proc in_keepout {box} {
  return [expr {[$box xMax] > $::keepout_left && [$box yMax] > $::keepout_bottom}]
}
if {[$master getType] ne "BLOCK" || [$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  miss "macro is [$master getType] [$master getWidth] x [$master getHeight], the die [$die dx] x [$die dy]"
} else {
  pass "block of [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um"
}
set input [open $lef]
set text [read $input]
close $input
set wanted [format "%g %g %g %g" [expr {$keepout_left / double($dbu)}] [expr {$keepout_bottom / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
if {[regexp {PROPERTY KEEPOUT "([^"]+)"} $text -> property] && [join [lmap value $property {format %g $value}]] eq $wanted} {
  pass "keep-out property $property"
} else {
  miss "no keep-out property of $wanted"
}

# signal pins against the layout's ports and the netlist
set netlist_ports {}
set input [open $::env(MRB_HANDOFF_NETLIST)]
while {[gets $input line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^\s;]+);} $line -> direction range high low name]} {
    if {$range eq ""} {
      lappend netlist_ports $name
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        lappend netlist_ports "$name\[$bit\]"
      }
    }
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $input

set pins [dict create]
foreach mterm [$master getMTerms] {
  dict set pins [$mterm getName] $mterm
}
set wrong {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  if {![dict exists $pins $name]} {
    lappend wrong "$name missing"
    continue
  }
  set layout_shapes [lsort [lmap bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
  set lef_shapes {}
  foreach mpin [[dict get $pins $name] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend lef_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[lsort $lef_shapes] ne $layout_shapes} {
    lappend wrong "$name at {$lef_shapes}, layout {$layout_shapes}"
  }
}
if {[llength $wrong] > 0} {
  miss "[llength $wrong] of $signal_pins signal pins differ from the layout: [lrange $wrong 0 4]"
} else {
  pass "$signal_pins signal pins on the layout's layers and places"
}
set lef_signals [lsort [lmap mterm [$master getMTerms] {
  expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
}]]
if {$lef_signals ne [lsort $netlist_ports]} {
  miss "LEF pins and netlist ports differ: [llength $lef_signals] against [llength $netlist_ports]"
} else {
  pass "[llength $netlist_ports] netlist ports, each a pin"
}

# supply pins, one port a bump pad on that net's M9 straps
proc strap_boxes {net layer} {
  set boxes {}
  foreach swire [[$::block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}
proc inside {inner outer} {
  lassign $inner left bottom right top
  lassign $outer outer_left outer_bottom outer_right outer_top
  return [expr {$left >= $outer_left && $bottom >= $outer_bottom && $right <= $outer_right && $top <= $outer_top}]
}
proc first_around {inner boxes} {
  foreach box $boxes {
    if {[inside $inner $box]} {
      return $box
    }
  }
  return ""
}
set half_pad [expr {round($::env(BUMP_PAD) * $dbu / 2.0)}]
set pitch [expr {round($::env(BUMP_PITCH) * $dbu)}]
set pin_area 0.0
foreach net {VDD VSS} use {POWER GROUND} first [list $::env(BUMP_VDD_FIRST) $::env(BUMP_VSS_FIRST)] {
  if {![dict exists $pins $net] || [[dict get $pins $net] getSigType] ne $use} {
    miss "no $use pin $net"
    continue
  }
  set straps [strap_boxes $net M9]
  set pads {}
  for {set x [expr {round($first * $dbu)}]} {$x + $half_pad <= [$die xMax]} {incr x $pitch} {
    for {set y [expr {round($first * $dbu)}]} {$y + $half_pad <= [$die yMax]} {incr y $pitch} {
      if {$x + $half_pad > $keepout_left && $y + $half_pad > $keepout_bottom} {
        continue
      }
      dict set pads [list [expr {$x - $half_pad}] [expr {$y - $half_pad}] [expr {$x + $half_pad}] [expr {$y + $half_pad}]] 0
    }
  }
  set stray {}
  set ports 0
  foreach mpin [[dict get $pins $net] getMPins] {
    incr ports
    foreach box [$mpin getGeometry] {
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set layer [[$box getTechLayer] getName]
      set pad [first_around $shape [dict keys $pads]]
      set strap [first_around $shape $straps]
      if {$layer ne "M9" || $pad eq "" || $strap eq ""} {
        lappend stray "$layer [lmap value $shape {expr {$value / double($dbu)}}]"
      } else {
        dict incr pads $pad
        set pin_area [expr {$pin_area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
      }
    }
  }
  set bare [llength [lmap {pad count} $pads {expr {$count == 0 ? $pad : [continue]}}]]
  if {[llength $stray] > 0} {
    miss "$net has [llength $stray] shapes off its M9 straps or bump pads: [lrange $stray 0 3]"
  } elseif {$bare > 0} {
    miss "$net: $bare of [dict size $pads] bump pads have no pin shape"
  } else {
    pass "$net: $ports ports on M9 under [dict size $pads] bump pads"
  }
}

# obstructions
set by_layer [dict create]
foreach box [$master getObstructions] {
  dict lappend by_layer [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set open_area [expr {double([$die dx]) * [$die dy] - double($keepout) * $keepout}]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set area 0.0
  set wrong 0
  foreach box [expr {[dict exists $by_layer $layer] ? [dict get $by_layer $layer] : {}}] {
    lassign $box left bottom right top
    set area [expr {$area + double($right - $left) * ($top - $bottom)}]
    if {![inside $box [list 0 0 [$die xMax] [$die yMax]]] || ($right > $keepout_left && $top > $keepout_bottom)} {
      incr wrong
    }
  }
  if {$wrong > 0 || abs($area - $open_area) > 1.0} {
    miss [format "%s obstruction covers %.1f um2 with %d shapes off the die or in the keep-out, wants %.1f um2" \
      $layer [expr {$area / $dbu / $dbu}] $wrong [expr {$open_area / $dbu / $dbu}]]
  } else {
    pass [format "%s obstructed over %.1f um2, the die less the keep-out" $layer [expr {$area / $dbu / $dbu}]]
  }
}
set m8_straps [lsort [concat [strap_boxes VDD M8] [strap_boxes VSS M8]]]
set m8_lef [lsort [expr {[dict exists $by_layer M8] ? [dict get $by_layer M8] : {}}]]
if {$m8_lef ne $m8_straps} {
  miss "M8 obstructions ([llength $m8_lef]) are not the grid's M8 straps ([llength $m8_straps])"
} else {
  pass "M8 obstructions are the grid's [llength $m8_straps] straps"
}
set m9_straps [concat [strap_boxes VDD M9] [strap_boxes VSS M9]]
set strap_area 0.0
foreach box $m9_straps {
  lassign $box left bottom right top
  set strap_area [expr {$strap_area + double($right - $left) * ($top - $bottom)}]
}
set m9_area 0.0
set wrong 0
foreach box [expr {[dict exists $by_layer M9] ? [dict get $by_layer M9] : {}}] {
  lassign $box left bottom right top
  set m9_area [expr {$m9_area + double($right - $left) * ($top - $bottom)}]
  if {[first_around $box $m9_straps] eq ""} {
    incr wrong
  }
}
if {$wrong > 0 || abs($m9_area + $pin_area - $strap_area) > 1.0} {
  miss [format "M9: obstructions %.1f and pins %.1f um2 against straps of %.1f um2, %d shapes off the straps" \
    [expr {$m9_area / $dbu / $dbu}] [expr {$pin_area / $dbu / $dbu}] [expr {$strap_area / $dbu / $dbu}] $wrong]
} else {
  pass [format "M9 straps of %.1f um2 are pins under the pads and obstruction elsewhere" [expr {$strap_area / $dbu / $dbu}]]
}

finish
