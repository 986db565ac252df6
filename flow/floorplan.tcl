set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# keep-out
# the die's process and thermal monitor takes the northeast corner, so no cell,
# pin, signal or supply wire may enter it
set keepout [expr {$::env(KEEPOUT_SIZE) * $dbu}]
set keepout_box [list [expr {[$die xMax] - $keepout}] [expr {[$die yMax] - $keepout}] [$die xMax] [$die yMax]]
set blockage [odb::dbBlockage_create $block {*}$keepout_box]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$keepout_box
  }
}

# macro row
# west to east: banks 0 to 3, each two macros back to back with the next bank
# and facing each other across a channel, then the descriptor pair stacked and
# mirrored so that its pins face the east channel
set bank_channel 10.0
set east_channel 15.0
set payload {}
set descriptor {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend payload [$inst getName] }
    fakeram_256x64 { lappend descriptor [$inst getName] }
  }
}
set payload [lsort -dictionary $payload]
set descriptor [lsort -dictionary $descriptor]
if {[llength $payload] != 8 || [llength $descriptor] != 2} {
  utl::error FLW 910 "expected 8 fakeram_256x128 and 2 fakeram_256x64, found [llength $payload] and [llength $descriptor]"
}

set macro_width 16.72
set descriptor_left [expr {$core_right - $east_channel - $macro_width}]
set bank_pitch [expr {2 * $macro_width + $bank_channel}]
set row_left [expr {$descriptor_left - 4 * $bank_pitch}]
if {$row_left < $core_left} {
  utl::error FLW 911 "the macro row needs [expr {$core_left - $row_left}] um more core width"
}

for {set bank 0} {$bank < 4} {incr bank} {
  set west [expr {$row_left + $bank * $bank_pitch}]
  place_macro -macro_name [lindex $payload [expr {2 * $bank}]] \
    -location [list $west $core_bottom] -orientation MY
  place_macro -macro_name [lindex $payload [expr {2 * $bank + 1}]] \
    -location [list [expr {$west + $macro_width + $bank_channel}] $core_bottom] -orientation R0
}
# the upper descriptor macro stands 1.08 um clear of the lower one, because
# abutted, its lowest pin met the lower macro's obstruction at M4 spacing
set descriptor_pitch [expr {42.0 + 1.08}]
foreach name $descriptor index {0 1} {
  place_macro -macro_name $name \
    -location [list $descriptor_left [expr {$core_bottom + $index * $descriptor_pitch}]] -orientation MY
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    utl::info FLW 912 "[$inst getName] [$inst getOrient] at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
  }
}

# scan replacement
set scan_replace [file join $::env(MRB_SCAN_DIR) scan_replace.tcl]
if {![file exists $scan_replace]} {
  utl::error FLW 913 "$scan_replace is missing: flops can't be replaced by scan flops"
}
source $scan_replace
