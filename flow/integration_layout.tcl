foreach name {INTEGRATION_ODB INTEGRATION_FIGURES} {
  if {![info exists ::env($name)]} {
    puts "integration_layout: $name is not set"
    exit 2
  }
}
if {![file readable $::env(INTEGRATION_ODB)]} {
  puts "integration_layout: cannot read $::env(INTEGRATION_ODB)"
  exit 2
}
read_db $::env(INTEGRATION_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set out [open $::env(INTEGRATION_FIGURES) w]

proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

proc box_um {box} {
  join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {um $value}] " "
}

proc plain {name} {
  string map {\\ {}} $name
}

puts $out "die\t[box_um $die]"
puts $out "core\t[box_um $core]"

# macros and the layers their abstracts obstruct
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  set layers {}
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      dict set layers [$layer getName] 1
    }
  }
  puts $out "macro\t[plain [$inst getName]]\t[$master getName]\t[$inst getOrient]\t[box_um [$inst getBBox]]\t[join [dict keys $layers] ,]"
}

# pins: edge, layer, centre along the edge, width along it and depth into the die
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set count 0
    set layers {}
    foreach pin [$bterm getBPins] {
      incr count
      foreach box [$pin getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
    puts $out "supply\t$name\t$count\t[join [dict keys $layers] ,]"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    puts "integration_layout: pin $name has [llength $pins] pins, want one box"
    exit 1
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } else {
    puts "integration_layout: pin $name is not on an edge"
    exit 1
  }
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {$edge in {west east}} {
    set along [um $cy]
    set width [um [$box getDY]]
    set depth [um [$box getDX]]
  } else {
    set along [um $cx]
    set width [um [$box getDX]]
    set depth [um [$box getDY]]
  }
  puts $out "pin\t$name\t[string tolower [$bterm getIoType]]\t$edge\t$layer\t$along\t$width\t$depth"
}

# supply straps, one line a shape
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {[$box getDX] >= [$box getDY]} {
        puts $out "strap\t[$net getName]\t$layer\thorizontal\t[um [$box getDY]]\t[um [expr {([$box yMin] + [$box yMax]) / 2.0}]]\t[um [$box getDX]]"
      } else {
        puts $out "strap\t[$net getName]\t$layer\tvertical\t[um [$box getDX]]\t[um [expr {([$box xMin] + [$box xMax]) / 2.0}]]\t[um [$box getDY]]"
      }
    }
  }
}

# routed wire by layer, clock nets apart from the other signal nets
# a segment's box runs half a width past each end point, so its length is
# the long side less the short one
set lengths {}
set routed {}
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set kind [expr {$type eq "CLOCK" ? "clock" : "signal"}]
  dict incr routed $kind
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set layer [$path_shape cget -layer]
      set shape [$path_shape cget -shape]
      if {$layer eq "NULL" || [$shape isVia]} {
        continue
      }
      set long [expr {max([$shape getDX], [$shape getDY])}]
      set short [expr {min([$shape getDX], [$shape getDY])}]
      dict incr lengths "$kind [$layer getName]" [expr {$long - $short}]
    }
  }
}
dict for {key value} $lengths {
  lassign $key kind layer
  puts $out "wire\t$kind\t$layer\t[um $value]"
}
dict for {kind count} $routed {
  puts $out "routed_nets\t$kind\t$count"
}
close $out
puts "integration_layout: figures of [file tail $::env(INTEGRATION_ODB)] written to $::env(INTEGRATION_FIGURES)"
exit 0
