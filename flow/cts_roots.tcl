set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join $::env(MRB_ROOT) flow cts_groups.tcl]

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

# the tree builder moves the driver of a root net that it is given to the
# centre of the sinks, which took group 0's ring mux about 100 um south-west and left
# its ring_clk input at 95 ps of slew after routing, so the ring muxes are
# held while it runs
for {set group 0} {$group < 4} {incr group} {
  [$block findInst "g_group\\\[$group\\\].u_ring_mux.u_cell"] setPlacementStatus FIRM
}


# clusters of at most size members within width, by halving the longer side
# of the bounding box at the median
proc clusters_of {insts size width} {
  set located [lmap inst $insts {list $inst {*}[centre_of [list $inst]]}]
  set xs [lmap entry $located {lindex $entry 1}]
  set ys [lmap entry $located {lindex $entry 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $insts] <= $size && $dx <= $width && $dy <= $width} {
    return [list $insts]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $located]
  set half [expr {[llength $sorted] / 2}]
  concat [clusters_of [lmap entry [lrange $sorted 0 $half-1] {lindex $entry 0}] $size $width] \
    [clusters_of [lmap entry [lrange $sorted $half end] {lindex $entry 0}] $size $width]
}

# clock gate clones
# a gate's registers are cut into leaf-sized clusters and every cluster
# after the first gets its own copy of the gate at its centre, so that no
# gated net is wider than a leaf; the shift clock gates drive the group muxes
# and stay single
set leaf_size $::env(CTS_CLUSTER_SIZE)
set leaf_width [expr {round($::env(CTS_CLUSTER_DIAMETER) / sqrt(2.0) * $dbu)}]
# every gate and clone is an ICGx4, since an ICGx1 into a full leaf of 12
# clock pins reaches about 140 ps of slew at SS
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set clones 0
set gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [string match u_shift_clock.* [$gate getName]]} {
    continue
  }
  incr gates
  set gclk [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$gclk getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  set parts [clusters_of $sinks $leaf_size $leaf_width]
  $gate swapMaster $gate_master
  $gate setLocation {*}[centre_of [lindex $parts 0]]
  $gate setPlacementStatus PLACED
  set index 0
  foreach part [lrange $parts 1 end] {
    set clone [odb::dbInst_create $block $gate_master "[$gate getName]_leaf[incr index]"]
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$clone findITerm $pin] connect $net
      }
    }
    set net [odb::dbNet_create $block "[$gclk getName]_leaf$index"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach inst $part {
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $net
    }
    $clone setLocation {*}[centre_of $part]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
utl::info FLW 803 "$gates clock gates, $clones clones added for leaf-sized gated nets"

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

# taps
# each core group root drives a root buffer beside its mux, and that buffer
# drives the group's taps: four for the registers and gates outside the port
# bands, cut at the medians, and one for each port band that reaches into the
# group; a gate counts to the band that holds most of its registers
source [file join $::env(MRB_ROOT) flow port_registers.tcl]
set ::mrb_band_of [dict map {name entry} [port_registers] {lindex $entry 0}]
proc band_of {inst} {
  if {[dict exists $::mrb_band_of [$inst getName]]} {
    return [dict get $::mrb_band_of [$inst getName]]
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set votes {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        dict incr votes [band_of [$iterm getInst]]
      }
    }
    if {[dict size $votes]} {
      return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
  return core
}

set tap_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set mid_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set mid_distance [expr {60 * $dbu}]
set ::mrb_tap_nets {}
for {set group 0} {$group < 4} {incr group} {
  set mux [$block findInst "g_group\\\[$group\\\].u_core_mux.u_cell"]
  set root [[$mux findITerm Y] getNet]
  set members {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend members [band_of [$iterm getInst]] $iterm
    }
  }

  set taps {}
  if {[dict exists $members core]} {
    set located [lmap iterm [dict get $members core] {list $iterm {*}[centre_of [list [$iterm getInst]]]}]
    set located [lsort -integer -index 1 $located]
    set half [expr {[llength $located] / 2}]
    foreach side [list [lrange $located 0 $half-1] [lrange $located $half end]] {
      set side [lsort -integer -index 2 $side]
      set quarter [expr {[llength $side] / 2}]
      lappend taps core [lmap entry [lrange $side 0 $quarter-1] {lindex $entry 0}]
      lappend taps core [lmap entry [lrange $side $quarter end] {lindex $entry 0}]
    }
  }
  dict for {band iterms} $members {
    if {$band ne "core"} {
      lappend taps $band $iterms
    }
  }

  # the core taps and the port taps have a root buffer each, since one
  # BUFx16f over the whole star drives about 70 fF at 65 ps of slew at SS
  lassign [centre_of [list $mux]] root_x root_y
  set trunks {}
  foreach {band iterms} $taps {
    set kind [expr {$band eq "core" ? "core" : "port"}]
    if {[dict exists $trunks $kind]} {
      continue
    }
    set root_buffer [odb::dbInst_create $block $tap_master clock_root_${kind}_$group]
    $root_buffer setLocation $root_x [expr {$root_y + ($kind eq "core" ? 1 : -1) * $row_height}]
    $root_buffer setPlacementStatus PLACED
    set trunk [odb::dbNet_create $block clock_trunk_${kind}_$group]
    $trunk setSigType CLOCK
    [$root_buffer findITerm A] connect $root
    [$root_buffer findITerm Y] connect $trunk
    dict set trunks $kind $trunk
  }

  set index 0
  foreach {band iterms} $taps {
    set tap [odb::dbInst_create $block $tap_master clock_tap_${group}_$index]
    set net [odb::dbNet_create $block clock_tap_net_${group}_$index]
    $net setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    [$tap findITerm Y] connect $net
    lassign [centre_of [lmap iterm $iterms {$iterm getInst}]] x y
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    set trunk [dict get $trunks [expr {$band eq "core" ? "core" : "port"}]]
    set feed $trunk
    if {abs($x - $root_x) + abs($y - $root_y) > $mid_distance} {
      set mid [odb::dbInst_create $block $mid_master clock_trunk_mid_${group}_$index]
      set feed [odb::dbNet_create $block clock_trunk_net_${group}_$index]
      $feed setSigType CLOCK
      [$mid findITerm A] connect $trunk
      [$mid findITerm Y] connect $feed
      $mid setLocation [expr {($x + $root_x) / 2}] [expr {($y + $root_y) / 2}]
      $mid setPlacementStatus PLACED
    }
    [$tap findITerm A] connect $feed
    lappend ::mrb_tap_nets [$net getName]
    utl::info FLW 804 [format "group %d tap %d (%s): %d sinks at %.1f %.1f" $group $index $band [llength $iterms] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr index
  }
}
detailed_placement

# tree builder
# only the tap nets and the ring roots get trees; the trunks above them are
# built here, and the gated nets are already leaves
set ring_roots {}
for {set group 0} {$group < 4} {incr group} {
  lappend ring_roots [[[$block findInst "g_group\\\[$group\\\].u_ring_mux.u_cell"] findITerm Y] getNet]
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join [concat $::mrb_tap_nets [lmap net $ring_roots {$net getName}]] " "]]
