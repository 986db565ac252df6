source [file join [file dirname [info script]] check_report.tcl]

# input
if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
  puts "MISS  cannot read CHECK_ODB ([expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : {unset}}])"
  exit 2
}
if {[catch {read_db $::env(CHECK_ODB)} error]} {
  puts "MISS  cannot read $::env(CHECK_ODB): $error"
  exit 2
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "MISS  $::env(CHECK_ODB) holds no design"
  exit 2
}
set dbu [$block getDbUnitsPerMicron]

# cells by flavor
# tie cells count as standard cells, while taps, fill, decap and end caps are
# physical only and are left out with the macros
# hold repair names its buffers hold<N> at placement and at the clock tree
# alike, and the scan stitch names the delay cells of the scan inputs
# scan_in_delay_<chain>_<stage>, so they are found by name. An HB cell under
# another name, or a hold<N> that is no buffer, fails the check, since it
# could be either
set flavor_of {L LVT SL SLVT R RVT}
set count {LVT 0 SLVT 0 RVT 0}
set cells 0
set cell_area 0.0
set physical 0
set macros 0
set unknown {}
set hold_buffers 0
set hold_area 0.0
set unclassified {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    incr physical
    continue
  }
  if {$type eq "BLOCK" && [string match fakeram_* $name]} {
    incr macros
    continue
  }
  if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}
      || ![regexp {_ASAP7_75t_(L|SL|R)$} $name -> suffix]
      || ![regexp {^asap7sc7p5t_28_(L|SL|R)_} [[$master getLib] getName] -> library_suffix]
      || $suffix ne $library_suffix} {
    dict incr unknown "$name ($type) from [[$master getLib] getName]"
    continue
  }
  dict incr count [dict get $flavor_of $suffix]
  incr cells
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  set hold_name [regexp {^(hold\d+|scan_in_delay_\d+_\d+)$} [$inst getName]]
  set hold_cell [string match HB* $name]
  if {$hold_name && [regexp {^(BUF|HB)} $name]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  } elseif {$hold_name || $hold_cell} {
    lappend unclassified "[$inst getName] ($name)"
  }
}

if {[dict size $unknown] > 0} {
  miss "[dict size $unknown] unknown masters: [lrange [dict keys $unknown] 0 4]"
}
if {$cells == 0} {
  miss "no standard cells in $::env(CHECK_ODB)"
  puts "check_cells: $misses misses"
  exit 1
}

# Vt mix
set slvt_share [expr {100.0 * [dict get $count SLVT] / $cells}]
set text [format "Vt mix of %d cells: LVT %d (%.1f%%), SLVT %d (%.1f%%), RVT %d, SLVT at most 28%%" $cells \
  [dict get $count LVT] [expr {100.0 * [dict get $count LVT] / $cells}] \
  [dict get $count SLVT] $slvt_share [dict get $count RVT]]
if {[dict get $count SLVT] <= 0.28 * $cells} {
  pass $text
} else {
  miss $text
}
puts [format "      left out: %d physical-only cells (taps, fill, decap) and %d macros" $physical $macros]

# hold-buffer area
# the standard-cell area is that of every cell in the Vt mix: logic,
# registers, latches, clock-tree, delay and hold buffers, and tie cells
# no hold buffer at all fails as well, because placement repair adds hundreds
# here, so a zero would mean that the naming has changed
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set text [format "hold buffers: %d of %.1f um2, %.2f%% of the standard-cell area of %.1f um2, under 8%%" \
  $hold_buffers [expr {$hold_area / $dbu / $dbu}] $hold_share [expr {$cell_area / $dbu / $dbu}]]
if {[llength $unclassified] > 0} {
  miss "[llength $unclassified] cells that may or may not be hold buffers: [lrange $unclassified 0 4]"
}
if {$hold_buffers == 0} {
  miss "no hold buffers (hold<N>) found"
} elseif {$hold_area < 0.08 * $cell_area} {
  pass $text
} else {
  miss $text
}

puts [format "figures: cells %d, SLVT %.1f%%, hold buffers %d, hold-buffer area %.2f%%, standard-cell area %.1f um2" \
  $cells $slvt_share $hold_buffers $hold_share [expr {$cell_area / $dbu / $dbu}]]

if {$misses > 0} {
  puts "check_cells: $misses misses"
  exit 1
}
puts "check_cells: all targets met"
exit 0
