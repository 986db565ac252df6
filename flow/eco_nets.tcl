# cells and signal nets before the repair
proc eco_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set pins {}
  set wired {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set pins [$net getName] [eco_net_pins $net]
      if {[$net getWire] ne "NULL"} {
        dict set wired [$net getName] 1
      }
    }
  }
  list $cells $pins $wired
}

proc eco_net_pins {net} {
  set names [lmap iterm [$net getITerms] {$iterm getName}]
  lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  lsort $names
}

# changed cells and touched nets
# a net is touched when it connects a cell that was added, resized or moved,
# when its pins changed, when it is new or gone, or when it lost its wire,
# which the incremental global route takes from every net it routes again
proc eco_changes {block snapshot} {
  lassign $snapshot cells pins wired
  set changed {}
  set counts {added 0 resized 0 moved 0 removed 0}
  set present {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells $name]} {
      dict incr counts added
    } elseif {[lindex [dict get $cells $name] 0] ne [lindex $now 0]} {
      dict incr counts resized
    } elseif {[dict get $cells $name] ne $now} {
      dict incr counts moved
    } else {
      continue
    }
    dict set changed $name $inst
  }
  dict for {name state} $cells {
    if {![dict exists $present $name]} {
      dict incr counts removed
    }
  }

  set nets {}
  dict for {name inst} $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }
  set seen {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    dict set seen $name 1
    if {![dict exists $pins $name] || [dict get $pins $name] ne [eco_net_pins $net]
        || ([dict exists $wired $name] && [$net getWire] eq "NULL")} {
      dict set nets $name 1
    }
  }
  dict for {name net_pins} $pins {
    if {![dict exists $seen $name]} {
      dict set nets $name 1
    }
  }
  list $counts [dict keys $changed] [dict keys $nets]
}

proc eco_read_names {path} {
  set file [open $path]
  set names [split [string trim [read $file]] "\n"]
  close $file
  lsearch -all -inline -not -exact $names {}
}

proc eco_write_names {path names} {
  set file [open $path w]
  foreach name [lsort -unique $names] {
    puts $file $name
  }
  close $file
}

# a SPEF without the sections of the given nets
# names are compared without their escapes, which differ between the database
# (a\[1\] inside the block, a[1] on a port) and the SPEF (a\.b\[1\])
# a coupling capacitor from a kept net to a dropped one is written to ground,
# as read_spef would take it, because the dropped net may no longer exist
proc eco_spef_without {source target names} {
  set dropped_names {}
  foreach name $names {
    dict set dropped_names [string map {\\ {}} $name] 1
  }
  set in [open $source]
  set out [open $target w]
  set indices {}
  set dropped 0
  set sections 0
  set skip 0
  set part {}
  while {[gets $in line] >= 0} {
    if {$skip} {
      if {[string match {\*END*} $line]} {
        set skip 0
      }
      continue
    }
    regexp {^\*(CONN|CAP|RES|END)} $line -> part
    if {!$sections && [regexp {^\*([0-9]+) (\S+)$} $line -> index escaped]} {
      if {[dict exists $dropped_names [string map {\\ {}} $escaped]]} {
        dict set indices *$index 1
      }
    } elseif {[regexp {^\*D_NET (\S+) } $line -> reference]} {
      incr sections
      if {[dict exists $indices $reference] || [dict exists $dropped_names [string map {\\ {}} $reference]]} {
        incr dropped
        set skip 1
        continue
      }
    } elseif {$part eq "CAP" && [regexp {^([0-9]+) (\S+) (\S+) (\S+)$} $line -> number first second capacitance]} {
      foreach {own other} [list $first $second $second $first] {
        if {[regexp {^(\*[0-9]+):[0-9]+$} $other -> prefix] && [dict exists $indices $prefix]} {
          set line "$number $own $capacitance"
          break
        }
      }
    }
    puts $out $line
  }
  close $in
  close $out
  if {$skip} {
    utl::error FLW 853 "$source ends inside the section of a dropped net"
  }
  if {!$sections} {
    utl::error FLW 854 "$source has no net sections"
  }
  return $dropped
}
