# supplies
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 10} {
        utl::warn FLW 938 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}
if {$floating > 0} {
  utl::error FLW 939 "$floating supply pins are on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    utl::error FLW 930 "supply $net is not fully connected: $message"
  }
}

# macros
# each macro is placed, fixed, inside the core, on the manufacturing grid,
# clear of the others and of the keep-out
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set keepout {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::warn FLW 931 "$name is not fixed ([$inst getPlacementStatus])"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::warn FLW 932 "$name lies outside the core"
    incr faults
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    utl::warn FLW 933 "$name is off the manufacturing grid"
    incr faults
  }
  lassign $keepout keepout_left keepout_bottom keepout_right keepout_top
  if {$keepout ne {} && [$box xMax] > $keepout_left && [$box xMin] < $keepout_right && [$box yMax] > $keepout_bottom && [$box yMin] < $keepout_top} {
    utl::warn FLW 934 "$name enters the keep-out"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      utl::warn FLW 935 "$name overlaps [$other getName]"
      incr faults
    }
  }
}
if {$faults > 0} {
  utl::error FLW 936 "$faults macro placement faults"
}
utl::info FLW 937 "[llength $macros] macros legal, VDD and VSS connected"

# keep-out
lassign $keepout keepout_left keepout_bottom keepout_right keepout_top
set intruders 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape xMax] > $keepout_left && [$shape xMin] < $keepout_right && [$shape yMax] > $keepout_bottom && [$shape yMin] < $keepout_top} {
        incr intruders
      }
    }
  }
}
if {$intruders > 0} {
  utl::error FLW 941 "$intruders supply shapes enter the keep-out"
}
