source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join $::env(MRB_ROOT) flow handoff_figures.tcl]
read_db $::env(MRB_HANDOFF_ODB)
set work $::env(MRB_HANDOFF_WORK)
set stem $::env(MRB_HANDOFF_STEM)

# the view's constraints without driving cells
# the model counts a clock port's driver into every arc and a data input's
# into that input's arcs, while the top times its own drivers. The data
# inputs keep the slew that theirs gives.
set input [open $work/$stem.slews]
set slews [dict create]
while {[gets $input line] >= 0} {
  dict set slews [lindex $line 0] [lrange $line 1 2]
}
close $input
handoff_sdc_form $::env(MRB_HANDOFF_SDC) $work/$stem.model.sdc 0 $slews
read_spef $::env(MRB_HANDOFF_SPEF)
read_sdc $work/$stem.model.sdc
read_spef $::env(MRB_HANDOFF_SPEF)

write_timing_model -library_name trowel_mrb_$stem -cell_name trowel_mrb $work/$stem.raw.lib
