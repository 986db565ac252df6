source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MRB_HANDOFF_ODB)
set mode $::env(MRB_HANDOFF_MODE)

# parasitics, constraints, then parasitics again, as in the final timing
foreach corner {slow fast} {
  read_spef -corner $corner $::env(MRB_HANDOFF_SPEF_[string toupper $corner])
}
set ::clock_tree_built 1
read_sdc [file join $::env(MRB_ROOT) constraints $mode.sdc]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(MRB_HANDOFF_SPEF_[string toupper $corner])
}

write_sdc -no_timestamp $::env(MRB_HANDOFF_SDC)

foreach corner {slow fast} {
  foreach side {max min} {
    puts [format "handoff: %s %s %s worst slack %.1f" $mode $corner [dict get {max setup min hold} $side] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]]
  }
}
