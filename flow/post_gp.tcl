# port registers released
# the bands held them while the rest was placed; from here on legalisation
# and repair may move them like any other cell
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 923 "$released port registers released after global placement"

# scan stitching
# chains are grouped, reclocked and stitched in the order of the full
# placement, since the placement that ignores the pins put much of the logic
# elsewhere once the port registers stood in their bands, and groups formed
# there were scattered by the time the tree was built
set scan_stitch [file join $::env(MRB_SCAN_DIR) scan_stitch.tcl]
if {![file exists $scan_stitch]} {
  utl::error FLW 940 "$scan_stitch is missing: chains can't be stitched"
}
source $scan_stitch
