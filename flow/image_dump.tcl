read_db $::env(IMAGE_ODB)
source [file join [file dirname [info script]] cts_groups.tcl]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out $::env(IMAGE_DATA)
file mkdir $out

proc microns {box} {
  global dbu
  format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

proc plain {name} {
  string map {\\ {}} $name
}

# outline, keep-out and macros
set layout [open $out/layout.txt w]
set die [$block getDieArea]
puts $layout "die [microns $die]"
puts $layout "core [microns [$block getCoreArea]]"
set keepout [expr {$::env(KEEPOUT_SIZE) * $dbu}]
puts $layout [format "keepout %.3f %.3f %.3f %.3f" [expr {([$die xMax] - $keepout) / $dbu}] \
  [expr {([$die yMax] - $keepout) / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $layout "macro [plain [$inst getName]] [[$inst getMaster] getName] [microns [$inst getBBox]]"
  }
}
close $layout

# standard cells, with the clock group of the clock net that each one drives
# (or, for a dummy load, the one it sits on)
set cells [open $out/cells.txt w]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set group .
  set drives 0
  set clock_input NULL
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set drives 1
      if {[$net getSigType] eq "CLOCK"} {
        set group [clock_group_of $net]
      }
    } elseif {[$net getSigType] eq "CLOCK"} {
      set clock_input $net
    }
  }
  if {!$drives && $clock_input ne "NULL"} {
    set group [clock_group_of $clock_input]
  }
  puts $cells "[plain [$inst getName]] [$master getName] [microns [$inst getBBox]] $group"
  incr count
}
close $cells

# signal connectivity: net, type, driver (- for a port) and sinks
set nets [open $out/nets.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver -
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [plain [[$iterm getInst] getName]]
    } else {
      lappend sinks [plain [[$iterm getInst] getName]]
    }
  }
  puts $nets "[plain [$net getName]] [$net getSigType] $driver [join $sinks]"
}
close $nets

# routed clock wires, vias left out
set wires [open $out/clock_wires.txt w]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set segments 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set group [clock_group_of $net]
  set name [plain [$net getName]]

  # before routing, an L from the driver to each pin stands for the wire
  if {[$net getWire] eq "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set from [[$driver getInst] getBBox]
    set dx [expr {([$from xMin] + [$from xMax]) / 2.0 / $dbu}]
    set dy [expr {([$from yMin] + [$from yMax]) / 2.0 / $dbu}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set to [[$iterm getInst] getBBox]
      set sx [expr {([$to xMin] + [$to xMax]) / 2.0 / $dbu}]
      set sy [expr {([$to yMin] + [$to yMax]) / 2.0 / $dbu}]
      puts $wires [format "%s %s unrouted %.3f %.3f %.3f %.3f" $name $group [expr {min($dx, $sx)}] $dy [expr {max($dx, $sx)}] $dy]
      puts $wires [format "%s %s unrouted %.3f %.3f %.3f %.3f" $name $group $sx [expr {min($dy, $sy)}] $sx [expr {max($dy, $sy)}]]
      incr segments 2
    }
    incr unrouted
    continue
  }
  set walker [odb::dbWirePathItr]
  $walker begin [$net getWire]
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $shape]} {
      set box [$shape cget -shape]
      if {![$box isVia]} {
        puts $wires "$name $group [[$shape cget -layer] getName] [microns $box]"
        incr segments
      }
    }
  }
}
close $wires

utl::info FLW 930 "image data: $count cells, $segments clock wire segments ($unrouted clock nets unrouted, drawn from driver to pins) in $out"
