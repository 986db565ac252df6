# scan stitching
# chains are grouped, reclocked and stitched in placement order, before the
# pins are placed; the flag that kept the clock cells through the floorplan is
# lifted for good, since the resizer can't buffer a net that reaches a
# dont_touch pin (RSZ-3006) and every clock cell now drives registers
set scan_stitch [file join $::env(MRB_SCAN_DIR) scan_stitch.tcl]
if {![file exists $scan_stitch]} {
  utl::error FLW 940 "$scan_stitch is missing: chains can't be stitched"
}
foreach inst [[ord::get_db_block] getInsts] {
  $inst setDoNotTouch 0
}
source $scan_stitch
