source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set base $::env(MRB_ECO_BASE)
read_db $base/6_1_fill.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(MRB_ROOT)/flow/grt_layers.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# parasitics and constraints for the clock-path repair
foreach corner {slow fast} {
  read_spef -corner $corner $base/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(MRB_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $base/6_final.spef
}

# cells before the repair
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# clock-path slew on the extracted parasitics
# the tree stage repaired it on placement estimates; drivers of leaf wires
# that came out longer after routing are sized up here, before the data
# repair sees the new clock arrivals; no buffer is inserted, because a net
# split here would keep the whole wire of its SPEF (insert_buffer also stops
# with EST-0104 after a swap in a session whose parasitics were read); the
# sizing comes before the incremental global route starts, since a swap under
# it left the estimator inconsistent (EST-0104 in the next repair)
set sdc [open [file join $::env(MRB_ROOT) constraints func.sdc]]
if {![regexp -line {^set_max_transition -clock_path ([0-9.]+) } [read $sdc] -> slew_limit_ps]} {
  utl::error FLW 818 "constraints/func.sdc sets no clock-path slew limit"
}
close $sdc
source [file join $::env(MRB_ROOT) flow clock_slew.tcl]
if {[catch {clock_slew_repair $slew_limit_ps {} 0} message]} {
  utl::warn FLW 848 "clock-path slew repair stopped: $message"
}

# routed state
# nets that the repair changes get incremental global routes as parasitics,
# every other net keeps the extracted parasitics read below
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing

# parasitics, constraints, then parasitics again
# the port delays take the mean register arrival when the constraints are read
foreach corner {slow fast} {
  read_spef -corner $corner $base/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(MRB_FLOW_SDC)
set_propagated_clock [all_clocks]
set_false_path -hold -from [get_ports scan_en]
foreach corner {slow fast} {
  read_spef -corner $corner $base/6_final.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
utl::info FLW 840 "[sta::max_slew_violation_count] slew misses before the repair"

# repair on the extracted parasitics
# the margins cover the detailed routes that every net gets again below (the
# first trial left 14 data pins up to 13.7 ps over the slew limit and an
# output 2.9 ps short with margins of 0 and 10 ps); the buffer cap stops the
# repair, not the stage
repair_design -slew_margin 10 -verbose
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 1 -verbose} message]} {
  utl::warn FLW 841 "hold repair stopped: $message"
}
report_worst_slack -max
report_worst_slack -min
report_tns
utl::info FLW 842 "[sta::max_slew_violation_count] slew misses after the repair"

# legalisation of new and resized cells
# every cell that kept its master is locked, so that only the repair's cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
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

# counts
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# wires
# every signal wire is destroyed and routed again from its guides; with only
# the changed nets' wires destroyed, the router stopped an hour in with
# DRT-1231 (no access point) on an untouched net 5 um from a new buffer
set destroyed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] ni {POWER GROUND} && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 843 "$added cells added, $resized resized, wires of $destroyed nets destroyed"
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
