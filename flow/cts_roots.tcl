set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock wire estimate
# the tree is routed on the middle layers, so its estimate takes M5 rather
# than the platform's 51 ohm/um, which overbuilds the tree and its latency
set_wire_rc -clock -layer M5

# register area
set sum_x 0.0
set sum_y 0.0
set registers 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr registers
  }
}
set centre_x [expr {round($sum_x / $registers)}]
set centre_y [expr {round($sum_y / $registers)}]
utl::info FLW 800 "register area centre at [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] over $registers registers"

# group clock muxes
# the four core muxes and the four ring muxes move to the centre of the
# register area, so that one trunk from each port reaches all four and every
# group subtree starts from the same point; the select inverters follow
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach tree {core ring} offset {-1 1} {
  for {set group 0} {$group < 4} {incr group} {
    set x [expr {$centre_x + ($group - 2) * 2 * $dbu}]
    set y [expr {$centre_y + $offset * $row_height}]
    foreach part {u_cell u_sel_inv} dx {0 1.2} {
      set inst [$block findInst "g_group\\\[$group\\\].u_${tree}_mux.$part"]
      if {$inst eq "NULL"} {
        utl::error FLW 801 "g_group\[$group\].u_${tree}_mux.$part is missing"
      }
      $inst setLocation [expr {$x + round($dx * $dbu)}] $y
      $inst setPlacementStatus PLACED
    }
  }
}

# clock gates among their registers
# the placer leaves a gate beside its enable logic, up to 75 um from the
# registers it clocks, and the tree then hangs long wires on the gated branch
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs]} {
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
  }
}
detailed_placement

# SRAM clock pins
# the tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers, so their clock pins are taken off the group root here
# and hung on their bank's register subtree once the tree is built
set ::mrb_sram_clock {}
foreach inst [$block getInsts] {
  if {[string match fakeram_* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net ne "NULL"} {
      dict set ::mrb_sram_clock [$inst getName] [$net getName]
      $pin disconnect
    }
  }
}
utl::info FLW 802 "[dict size $::mrb_sram_clock] SRAM clock pins taken off the tree"
