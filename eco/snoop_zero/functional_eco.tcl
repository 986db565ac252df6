source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join $::env(MRB_ROOT) flow eco_nets.tcl]

read_db $::env(MRB_PATCH_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(MRB_ROOT)/flow/grt_layers.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
set stem $::env(RESULTS_DIR)/$::env(MRB_PATCH_STEM)
remove_fillers
set snapshot [eco_snapshot $block]

# patch from the resynthesized netlist
write_verilog $stem.routed.v
set liberty {}
foreach path $::env(LIB_FILES) {
  if {![string match *fakeram* [file tail $path]]} {
    lappend liberty $path
  }
}
set file [open $stem.liberty w]
puts $file [join $liberty "\n"]
close $file
exec python3 [file join $::env(MRB_ROOT) flow functional_eco.py] --new $::env(MRB_PATCH_NETLIST) \
  --routed $stem.routed.v --liberty {*}$liberty --hold scan_en=0 scan_mode=0 --ignore-ports scan_out* \
  --prefix $::env(MRB_PATCH_PREFIX) --tcl $stem.edits.tcl --report $::env(REPORTS_DIR)/$::env(MRB_PATCH_STEM).rpt \
  --renamed $::env(RESULTS_DIR)/1_2_yosys_renamed.v \
  >@ stdout 2>@ stderr

# the netlist gives names as written, the database escapes brackets inside them
proc patch_find {kind name} {
  set block [ord::get_db_block]
  set found [$block find$kind $name]
  if {$found eq "NULL"} {
    set found [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $found
}

proc patch_net {name} {
  set net [patch_find Net $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

proc patch_new_cell {name master inputs} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 870 "no master $master for $name"
  }
  set inst [odb::dbInst_create $block $cell $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect [patch_net $net]
  }
  lappend ::patch_cells $inst
  return $inst
}

proc eco_patch_cell {name master pin net inputs} {
  set inst [patch_new_cell $name $master $inputs]
  [$inst findITerm $pin] connect [patch_net $net]
}

proc eco_patch_drive {name master pin net inputs} {
  set target [patch_find Net $net]
  if {$target eq "NULL"} {
    utl::error FLW 871 "no net $net for $name to drive"
  }
  set inst [patch_new_cell $name $master $inputs]
  [$inst findITerm $pin] connect $target
}

proc eco_patch_release {name} {
  set inst [patch_find Inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
}

proc eco_patch_move {name pin net} {
  set iterm [[patch_find Inst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [patch_net $net]
}

proc eco_patch_remove {name} {
  set inst [patch_find Inst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 872 "no cell $name to remove"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
}

global_route -start_incremental
set patch_cells {}
source $stem.edits.tcl
global_connect

# new cells start at the mean of the cells they connect to, placed ones
# first, and the legalizer moves only them; nets of more than eight pins
# are left out of the mean while any cell can be placed without them,
# because the 256 data gates share the enable net, which pulled them all to
# one spot, where the global route of the repair's buffers on that net
# stopped with GRT-0183
set pending $patch_cells
set fanout_limit 8
while {[llength $pending]} {
  set later {}
  foreach inst $pending {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > $fanout_limit} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE"} {
          lassign [$cell getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {![llength $xs]} {
      lappend later $inst
      continue
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $later] == [llength $pending]} {
    if {$fanout_limit < 1000000} {
      set fanout_limit 1000000
    } else {
      utl::error FLW 873 "[llength $later] new cells connect to no placed cell"
    }
  }
  set pending $later
}

set cells [lindex $snapshot 0]
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(MRB_PATCH_STEM).rpt

# nets to route again
# the router stopped with DRT-1231 on a scan net of a flop whose data net
# it routed again, in the route after the timing repair of Release 1.1, so
# the nets of every cell on a touched net are routed with it
lassign [eco_changes $block $snapshot] counts changed_cells touched_nets
set route [dict create]
foreach name $touched_nets {
  dict set route $name 1
}
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    foreach other [[$iterm getInst] getITerms] {
      set neighbour [$other getNet]
      if {$neighbour ne "NULL" && [$neighbour getSigType] ni {POWER GROUND CLOCK}} {
        dict set route [$neighbour getName] 1
      }
    }
  }
}
eco_write_names $stem.nets [dict keys $route]
eco_write_names $stem.cells $changed_cells
utl::info FLW 874 "patch: [dict get $counts added] cells added, [dict get $counts resized] resized,\
  [dict get $counts moved] moved, [dict get $counts removed] removed; [llength $touched_nets] nets touched,\
  [dict size $route] to route with the other nets of their cells"

write_db $stem.odb
