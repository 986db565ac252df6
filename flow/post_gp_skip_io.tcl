# clock cells free
# the flag that kept the clock cells through the floorplan is lifted for
# good, since the resizer can't buffer a net that reaches a dont_touch pin
# (RSZ-3006), and the timing-driven placement that follows resizes virtually
foreach inst [[ord::get_db_block] getInsts] {
  $inst setDoNotTouch 0
}

# port bands, first pass
# the pins are placed next, near the registers that this pass sets out
source [file join $::env(MRB_ROOT) flow port_bands.tcl]
