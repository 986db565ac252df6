source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join $::env(MRB_ROOT) flow handoff_figures.tcl]
set corner $::env(CORNERS)
set spef $::env(MRB_HANDOFF_SPEF)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(MRB_HANDOFF_NETLIST)
link_design trowel_mrb

# the block's own port timing, with its derates, at an ideal clock edge on the port
set zero [file rootname $::env(MRB_HANDOFF_FIGURES)].sdc
set port_clocks [handoff_sdc_form $::env(MRB_HANDOFF_SDC) $zero 1]
read_spef $spef
read_sdc $zero
read_spef $spef
set_clock_uncertainty 0 [all_clocks]
set figures [handoff_port_figures $::env(MRB_HANDOFF_PORTS) $port_clocks]

set output [open $::env(MRB_HANDOFF_FIGURES) w]
dict for {port kinds} $figures {
  dict for {kind values} $kinds {
    dict for {rf value} $values {
      puts $output [format "%s %s %s %.3f" $port $kind $rf $value]
    }
  }
}
close $output
foreach port $::env(MRB_HANDOFF_PORTS) {
  if {![dict exists $figures $port]} {
    utl::error FLW 975 "no timing figure for port $port"
  }
}
