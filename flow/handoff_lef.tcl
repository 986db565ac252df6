read_db $::env(MRB_HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  utl::error FLW 980 "the die does not start at the origin"
}
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set keepout $::env(KEEPOUT_SIZE)
set keepout_left [expr {$width - $keepout}]
set keepout_bottom [expr {$height - $keepout}]

proc microns {value} {
  return [format %.4f [expr {$value / double($::dbu)}]]
}

proc in_keepout {left bottom right top} {
  return [expr {$right > $::keepout_left * $::dbu && $top > $::keepout_bottom * $::dbu}]
}

# the tool's abstract
set raw $::env(MRB_HANDOFF_WORK)/trowel_mrb.raw.lef
write_abstract_lef -bloat_occupied_layers $raw
set input [open $raw]
set lines [split [read $input] \n]
close $input

# signal pins, held to the layout's routing layers and edges
# the tool's power pins are whole M9 straps and its obstructions cover every
# layer, the keep-out included, so both are written again below
set routing {}
set inside 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getName] eq $::env(MIN_ROUTING_LAYER)} {
    set inside 1
  }
  if {$inside && [$layer getType] eq "ROUTING"} {
    lappend routing [$layer getName]
  }
  if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} {
    set inside 0
  }
}

set header {}
set macro {}
set pins {}
set pin_lines {}
set section header
foreach line $lines {
  if {[regexp {^MACRO } $line]} {
    set section macro
  } elseif {[regexp {^  PIN (\S+)} $line -> pin]} {
    set section pin
    set pin_lines [list $line]
    continue
  } elseif {[regexp {^  OBS} $line]} {
    set section obstruction
  } elseif {[regexp {^END (trowel_mrb|LIBRARY)} $line]} {
    break
  }
  switch $section {
    header { lappend header $line }
    macro { lappend macro $line }
    pin {
      lappend pin_lines $line
      if {$line eq "  END $pin"} {
        lappend pins $pin $pin_lines
        set section macro
      }
    }
  }
}

set signals {}
foreach {pin text} $pins {
  if {[lsearch -regexp $text {USE (POWER|GROUND) ;}] >= 0} {
    continue
  }
  set shapes 0
  foreach line $text {
    if {[regexp {LAYER (\S+) ;} $line -> layer] && $layer ni $routing} {
      utl::error FLW 981 "pin $pin is on $layer, outside $routing"
    }
    if {[regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> left bottom right top]} {
      incr shapes
      if {$left > 0 && $bottom > 0 && $right < $width && $top < $height} {
        utl::error FLW 982 "pin $pin at $left $bottom is on no edge of the die"
      }
      if {$right > $keepout_left && $top > $keepout_bottom} {
        utl::error FLW 983 "pin $pin at $left $bottom lies in the keep-out"
      }
    }
  }
  if {$shapes == 0} {
    utl::error FLW 984 "pin $pin has no shape"
  }
  lappend signals [join $text \n]
}
set bterms [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
if {[llength $signals] != $bterms} {
  utl::error FLW 985 "the abstract has [llength $signals] signal pins, the layout $bterms"
}

# supply straps on M8 and M9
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

# supply pins
# a bump feeds only the M9 straps of its net under its pad, so each pin is
# the part of such a strap inside a pad, one port a bump; the rest of the
# straps is obstruction
set half_pad [expr {round($::env(BUMP_PAD) * $dbu / 2.0)}]
set pitch [expr {round($::env(BUMP_PITCH) * $dbu)}]
set supply_pins {}
set m9_obstructions {}
foreach net {VDD VSS} use {POWER GROUND} first [list $::env(BUMP_VDD_FIRST) $::env(BUMP_VSS_FIRST)] {
  set straps [strap_boxes $net M9]
  set pads {}
  for {set x [expr {round($first * $dbu)}]} {$x + $half_pad <= [$die xMax]} {incr x $pitch} {
    for {set y [expr {round($first * $dbu)}]} {$y + $half_pad <= [$die yMax]} {incr y $pitch} {
      if {[in_keepout [expr {$x - $half_pad}] [expr {$y - $half_pad}] [expr {$x + $half_pad}] [expr {$y + $half_pad}]]} {
        continue
      }
      lappend pads [list [expr {$x - $half_pad}] [expr {$y - $half_pad}] [expr {$x + $half_pad}] [expr {$y + $half_pad}]]
    }
  }
  set ports {}
  foreach pad $pads {
    lassign $pad pad_left pad_bottom pad_right pad_top
    set rects {}
    foreach strap $straps {
      lassign $strap left bottom right top
      if {$left >= $pad_right || $right <= $pad_left || $bottom >= $pad_top || $top <= $pad_bottom} {
        continue
      }
      if {$left < $pad_left || $right > $pad_right} {
        utl::error FLW 986 "$net M9 strap at [microns $left] crosses the side of the pad at [microns $pad_left]"
      }
      lappend rects "        RECT  [microns $left] [microns [expr {max($bottom, $pad_bottom)}]] [microns $right] [microns [expr {min($top, $pad_top)}]] ;"
    }
    if {[llength $rects] == 0} {
      utl::error FLW 987 "no $net M9 strap under the pad at [microns $pad_left] [microns $pad_bottom]"
    }
    lappend ports "    PORT\n      LAYER M9 ;\n[join $rects \n]\n    END"
  }
  lappend supply_pins "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n[join $ports \n]\n  END $net"
  utl::info FLW 988 "$net: [llength $pads] bump pads, [llength $straps] M9 straps"

  # strap parts between the pads
  foreach strap $straps {
    lassign $strap left bottom right top
    set cuts {}
    foreach pad $pads {
      lassign $pad pad_left pad_bottom pad_right pad_top
      if {$left < $pad_right && $right > $pad_left && $bottom < $pad_top && $top > $pad_bottom} {
        lappend cuts [list $pad_bottom $pad_top]
      }
    }
    set from $bottom
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cut_bottom cut_top
      if {$cut_bottom > $from} {
        lappend m9_obstructions [list $left $from $right $cut_bottom]
      }
      set from [expr {max($from, $cut_top)}]
    }
    if {$from < $top} {
      lappend m9_obstructions [list $left $from $right $top]
    }
  }
}

# obstructions
# M1 to M7 are blocked over the whole die but the keep-out, where the top
# places its monitor. M8 and M9 are blocked only where the grid has metal.
set m8_obstructions [concat [strap_boxes VDD M8] [strap_boxes VSS M8]]
foreach box [concat $m8_obstructions $m9_obstructions] {
  if {[in_keepout {*}$box]} {
    utl::error FLW 989 "a supply strap at [microns [lindex $box 0]] [microns [lindex $box 1]] lies in the keep-out"
  }
}
set obstructions {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  lappend obstructions "    LAYER $layer ;"
  lappend obstructions [format "      RECT  0 0 %s %s ;" [microns [$die xMax]] [microns [expr {round($keepout_bottom * $dbu)}]]]
  lappend obstructions [format "      RECT  0 %s %s %s ;" [microns [expr {round($keepout_bottom * $dbu)}]] \
    [microns [expr {round($keepout_left * $dbu)}]] [microns [$die yMax]]]
}
foreach layer {M8 M9} boxes [list $m8_obstructions $m9_obstructions] {
  lappend obstructions "    LAYER $layer ;"
  foreach box $boxes {
    lappend obstructions "      RECT  [join [lmap value $box {microns $value}]] ;"
  }
}

# the keep-out goes in a property too, since a macro outline is a rectangle
set output [open $::env(MRB_HANDOFF_LEF) w]
puts $output [join $header \n]
puts $output "PROPERTYDEFINITIONS\n  MACRO KEEPOUT STRING ;\nEND PROPERTYDEFINITIONS\n"
puts $output [join $macro \n]
puts $output [join $signals \n]
puts $output [join $supply_pins \n]
puts $output "  OBS\n[join $obstructions \n]\n  END"
puts $output [format "  PROPERTY KEEPOUT \"%s %s %s %s\" ;" $keepout_left $keepout_bottom $width $height]
puts $output "END trowel_mrb\n\nEND LIBRARY"
close $output
utl::info FLW 990 "[llength $signals] signal pins, [llength $m8_obstructions] M8 and [llength $m9_obstructions] M9 obstructions"
