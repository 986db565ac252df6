# keep-out rows
# the rows are cut back from the keep-out before the taps go in, so that no
# tap, endcap or supply rail lands there
set block [ord::get_db_block]
set keepout_box {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout_box [$blockage getBBox]
  }
}
if {$keepout_box eq {}} {
  utl::error FLW 920 "no keep-out blockage in the floorplan"
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [$keepout_box yMin] || [$box xMax] <= [$keepout_box xMin]} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set origin [$row getOrigin]
  set sites [expr {([$keepout_box xMin] - [lindex $origin 0]) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_width
  }
}

# taps
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
