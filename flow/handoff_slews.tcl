source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join $::env(MRB_ROOT) flow handoff_figures.tcl]
read_db $::env(MRB_HANDOFF_ODB)
set work $::env(MRB_HANDOFF_WORK)
set stem $::env(MRB_HANDOFF_STEM)

# slews at the data inputs under the view's driving cells
# the model leaves the outside driver to the top, which times it into the
# pin's capacitance, but keeps the slew that it gives at the port
set port_clocks [handoff_sdc_form $::env(MRB_HANDOFF_SDC) $work/$stem.driven.sdc 0]
read_spef $::env(MRB_HANDOFF_SPEF)
read_sdc $work/$stem.driven.sdc
read_spef $::env(MRB_HANDOFF_SPEF)
set slews [handoff_port_slews [dict keys $port_clocks]]

set output [open $work/$stem.slews w]
dict for {port values} $slews {
  puts $output "$port $values"
}
close $output
puts "handoff: $stem: slews of [dict size $slews] data inputs"
