source [file join $::env(MRB_ROOT) flow port_registers.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set keepout [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# macro row extent
set row_left [$core xMax]
set row_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_left [expr {min($row_left, [[$inst getBBox] xMin])}]
    set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
  }
}

# bands
# each edge's port registers are set out along a band at that edge and held
# there while the rest is placed, so that the placer cannot pull them inward
# to the logic that feeds them; after the placement that ignores the pins
# they go where that placement left them along the edge, the pins follow
# them, and before the full placement they go to their own pins; the south
# band is the corner west of the macro row; as {box, pitch along the
# edge (a row where the band stands upright), pitch inward}
set depth {west 7.2 east 8.64 north 5.4 south 10.8}
dict for {edge um} $depth {
  dict set depth $edge [expr {round($um * $dbu)}]
}
set bands [dict create \
  west [list [list [$core xMin] [$core yMin] [expr {[$core xMin] + [dict get $depth west]}] [$core yMax]] \
    row 1.8] \
  east [list [list [expr {[$core xMax] - [dict get $depth east]}] $row_top [$core xMax] [expr {[$die yMax] - $keepout}]] \
    row 1.8] \
  north [list [list [expr {[$core xMin] + [dict get $depth west]}] [expr {[$core yMax] - [dict get $depth north]}] \
    [expr {[$die xMax] - $keepout}] [$core yMax]] 1.5 0.54] \
  south [list [list [expr {[$core xMin] + [dict get $depth west]}] [$core yMin] $row_left \
    [expr {[$core yMin] + [dict get $depth south]}]] 1.5 0.54]]

# the pin that places a register is its own, the one of its pins that
# reaches the fewest port registers, so that a shared enable or ready pin does
# not pull a whole bus to itself
set members {}
set key_pin {}
set registers [port_registers]
set reach {}
dict for {name entry} $registers {
  foreach port [lindex $entry 2] {
    dict incr reach $port
  }
}
dict for {name entry} $registers {
  dict lappend members [lindex $entry 0] [$block findInst $name]
  set pins [lsort -command [list apply {{reach a b} {expr {[dict get $reach $a] - [dict get $reach $b]}}} $reach] [lindex $entry 2]]
  dict set key_pin $name [lindex $pins 0]
}

# each register takes the free slot nearest its key: its own pin where the
# pins are placed, its own place otherwise
set held 0
dict for {edge band} $bands {
  lassign $band box along_um across_um
  lassign $box x0 y0 x1 y1
  set vertical [expr {$edge in {west east}}]
  set along [expr {$vertical ? $row_height : round($along_um * $dbu)}]
  set across [expr {round($across_um * $dbu)}]
  set insts [dict get $members $edge]
  set start [expr {$vertical ? $y0 : $x0}]
  set length [expr {$vertical ? $y1 - $y0 : $x1 - $x0}]

  set located {}
  set by_pin 0
  foreach inst $insts {
    set bterm [$block findBTerm [dict get $key_pin [$inst getName]]]
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
      set box [$bterm getBBox]
      incr by_pin
    } else {
      set box [$inst getBBox]
    }
    lappend located [list $inst [expr {($vertical ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]) / 2}]]
  }
  set located [lsort -integer -index 1 $located]

  set slots [expr {$length / $along}]
  set count [llength $located]
  # the innermost register keeps a cell's width or a row inside the band for
  # legalisation
  set margin [expr {$vertical ? round(1.35 * $dbu) : $row_height}]
  set per_slot [expr {([dict get $depth $edge] - $margin) / $across}]
  if {$per_slot * $slots < $count} {
    utl::error FLW 921 "$count port registers need [expr {$per_slot * $across / double($dbu)}] um of the $edge band's [expr {[dict get $depth $edge] / double($dbu)}]"
  }
  set used [lrepeat $slots 0]

  foreach entry $located {
    lassign $entry inst key
    set master [$inst getMaster]
    set want [expr {min($slots - 1, max(0, ($key - $start) / $along))}]
    for {set offset 0} {$offset < 2 * $slots} {incr offset} {
      set slot [expr {$want + ($offset % 2 ? -($offset + 1) / 2 : $offset / 2)}]
      if {$slot >= 0 && $slot < $slots && [lindex $used $slot] < $per_slot} {
        break
      }
    }
    set column [lindex $used $slot]
    lset used $slot [expr {$column + 1}]
    set along_at [expr {$start + round(($slot + 0.5) * $along)}]
    set inward [expr {round(($column + 0.5) * $across)}]
    switch $edge {
      west { set x [expr {$x0 + $inward}]; set y $along_at }
      east { set x [expr {$x1 - $inward}]; set y $along_at }
      north { set x $along_at; set y [expr {$y1 - $inward}] }
      south { set x $along_at; set y [expr {$y0 + $inward}] }
    }
    set x [expr {$x - [$master getWidth] / 2}]
    set y [expr {$y - [$master getHeight] / 2}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr held
  }
  utl::info FLW 920 [format "port band %s: %d registers, %d placed by their pins, up to %d a slot, %.2f um deep" \
    $edge $count $by_pin $per_slot [expr {[dict get $depth $edge] / double($dbu)}]]
}
utl::info FLW 922 "$held port registers held in their bands for placement"
