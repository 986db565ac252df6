# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
# global_connect skips dont_touch instances, and the clock cells and macros are
# dont_touch, so the flag is lifted while the supplies are connected
set untouched {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend untouched $inst
  }
}
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]

# standard cells and straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4 -pitch 10.8 -offset 1.0

# bump mesh
# M8 and M9 carry only supplies. M8 is an even mesh of both rails, because the
# first pass dropped 3.1% on VSS at the west end, where the nearest VSS bump
# line is up to 50 um away and the current reached it over M7 and two narrow
# M8 straps. M9 keeps each rail under its own bump columns, three straps a
# column inside the 16 um pad, so that a pad lands on its own net only.
set mesh_width 1.6
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing 2.4 -pitch 8.0 -offset 2.0

set bump_pitch $::env(BUMP_PITCH)
foreach net {VDD VSS} first [list $::env(BUMP_VDD_FIRST) $::env(BUMP_VSS_FIRST)] {
  foreach shift {-6.4 0 6.4} {
    add_pdn_stripe -grid core -layer M9 -nets $net -width $mesh_width -pitch $bump_pitch \
      -offset [expr {$first + $shift - $core_left}]
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays stand closer than the deck's V6 spacing allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# and the default V8 arrays break the GDS wire check
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros
# the SRAMs' supply pins are M4 bars across their whole width, joined to the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
