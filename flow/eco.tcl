source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join $::env(MRB_ROOT) flow eco_nets.tcl]

# one corner a session
# with both corners loaded, the fast corner's figures take the slow corner's
# clock latencies, so setup is repaired at SS and hold at FF, each alone
set check $::env(MRB_ECO_CHECK)
set corner [dict get {setup slow hold fast} $check]
if {$::env(CORNERS) ne $corner} {
  utl::error FLW 855 "the $check repair runs with the $corner corner alone, CORNERS is $::env(CORNERS)"
}

read_db $::env(MRB_ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(MRB_ROOT)/flow/grt_layers.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set stem $::env(RESULTS_DIR)/$::env(MRB_ECO_STEM)
remove_fillers
set snapshot [eco_snapshot $block]

# what the earlier session of the pass changed
set earlier_nets {}
set earlier_cells {}
if {$::env(MRB_ECO_EARLIER) ne ""} {
  set earlier_nets [eco_read_names $::env(RESULTS_DIR)/$::env(MRB_ECO_EARLIER).nets]
  set earlier_cells [eco_read_names $::env(RESULTS_DIR)/$::env(MRB_ECO_EARLIER).cells]
}

# extracted parasitics
# nets that the earlier session changed are dropped from the SPEF and keep
# the global-route estimates made below, because read_spef leaves nets outside
# its file as they were and the full SPEF would give them their old wires
set spef $::env(MRB_ECO_SPEF)
if {[llength $earlier_nets]} {
  set dropped [eco_spef_without $spef $stem.spef $earlier_nets]
  utl::info FLW 856 "[llength $earlier_nets] nets changed by $::env(MRB_ECO_EARLIER), $dropped of them dropped from [file tail $spef]"
  set spef $stem.spef
}

# clock-path slew on the extracted parasitics
# drivers of leaf wires that came out longer after routing are sized up before
# the data repair sees the new clock arrivals, to the SDC's limit less a
# margin (MRB_ECO_CLOCK_SLEW_MARGIN, ps), along the tree stage's buffer
# ladder or the one that MRB_ECO_CLOCK_SIZES gives
# no buffer is inserted, because a net split here would keep the whole wire of
# its SPEF, and insert_buffer stops with EST-0104 after a swap in a session
# whose parasitics were read
# the sizing comes before the incremental global route starts, since a swap
# under it left the estimator inconsistent
if {$check eq "setup"} {
  read_spef -corner $corner $spef
  set ::clock_tree_built 1
  read_sdc $::env(MRB_FLOW_SDC)
  set_propagated_clock [all_clocks]
  read_spef -corner $corner $spef

  set sdc [open [file join $::env(MRB_ROOT) constraints func.sdc]]
  if {![regexp -line {^set_max_transition -clock_path ([0-9.]+) } [read $sdc] -> slew_limit_ps]} {
    utl::error FLW 818 "constraints/func.sdc sets no clock-path slew limit"
  }
  close $sdc
  source [file join $::env(MRB_ROOT) flow clock_slew.tcl]
  set sizes {BUFx2 BUFx4 BUFx8 BUFx12 BUFx16f BUFx24}
  if {[info exists ::env(MRB_ECO_CLOCK_SIZES)] && $::env(MRB_ECO_CLOCK_SIZES) ne ""} {
    set sizes $::env(MRB_ECO_CLOCK_SIZES)
  }
  set clock_margin_ps 0
  if {[info exists ::env(MRB_ECO_CLOCK_SLEW_MARGIN)] && $::env(MRB_ECO_CLOCK_SLEW_MARGIN) ne ""} {
    set clock_margin_ps $::env(MRB_ECO_CLOCK_SLEW_MARGIN)
  }
  if {[catch {clock_slew_repair [expr {$slew_limit_ps - $clock_margin_ps}] {} 0 $sizes} message]} {
    utl::warn FLW 848 "clock-path slew repair stopped: $message"
  }
}

# routed state
# nets that the repair changes get incremental global routes as parasitics
global_route -start_incremental
estimate_parasitics -global_routing

# slack and slew at the session's corner
proc eco_figures {corner} {
  set scene [sta::find_scene $corner]
  set figures {}
  foreach side {max min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    lappend figures [format "%s wns %.1f tns %.1f" [dict get {max setup min hold} $side] $worst $total]
  }
  lappend figures "[sta::max_slew_violation_count] slew misses"
  join $figures ", "
}

# parasitics, constraints, then parasitics again
# the port delays take the mean register arrival when the constraints are read
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_sdc $::env(MRB_FLOW_SDC)
set_propagated_clock [all_clocks]
set_false_path -hold -from [get_ports scan_en]
read_spef -corner $corner $spef
utl::info FLW 840 "$corner before the $check repair: [eco_figures $corner]"

# repair
# the margins cover the detailed route of the touched nets that follows, and
# the buffer cap stops the hold repair, not the stage
if {$check eq "setup"} {
  repair_design -slew_margin $::env(MRB_ECO_SLEW_MARGIN) -verbose
  repair_timing -setup -setup_margin $::env(MRB_ECO_SETUP_MARGIN) -repair_tns 100 -verbose
} elseif {[catch {repair_timing -hold -hold_margin $::env(MRB_ECO_HOLD_MARGIN) -max_buffer_percent 1 -verbose} message]} {
  utl::warn FLW 841 "hold repair stopped: $message"
}
utl::info FLW 842 "$corner after the $check repair: [eco_figures $corner]"

# legalisation of new and resized cells
# every cell that kept its master is locked, so that only the repair's cells move
set cells [lindex $snapshot 0]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# incremental global route
# a hold session with 222 new buffers stopped here with GRT-0116 (an overflow of
# 57 over the die, at most 2 in a gcell), since the wires of the routed database
# count against the capacity, so the overflow is reported and left to the
# detailed route
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(MRB_ECO_STEM).rpt

# touched nets and changed cells, with those of the earlier session
lassign [eco_changes $block $snapshot] counts changed_cells touched_nets
set all_cells $changed_cells
foreach name $earlier_cells {
  if {[$block findInst $name] ne "NULL"} {
    lappend all_cells $name
  }
}
set all_nets [lsort -unique [concat $touched_nets $earlier_nets]]
eco_write_names $stem.nets $all_nets
eco_write_names $stem.cells $all_cells
utl::info FLW 843 "$corner $check repair: [dict get $counts added] cells added, [dict get $counts resized] resized,\
  [dict get $counts moved] moved, [dict get $counts removed] removed; [llength $touched_nets] nets touched,\
  [llength $all_nets] with the earlier session's"

write_db $stem.odb
write_sdc -no_timestamp $stem.sdc
