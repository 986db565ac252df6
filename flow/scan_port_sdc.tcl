# the shift mode's constraints as the timer reads them on the final layout,
# written out with every value resolved, and the scan ports with their
# directions, for flow/check_scan_ports.py
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MRB_SCAN_PORT_ODB)
set ::clock_tree_built 1
source [file join $::env(MRB_ROOT) flow shift_gates.tcl]
read_sdc $::env(MRB_SCAN_PORT_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(MRB_SCAN_PORT_OUT).sdc
set out [open $::env(MRB_SCAN_PORT_OUT).ports w]
set count 0
foreach port [get_ports {scan_in* scan_out* scan_phase*}] {
  puts $out "[get_full_name $port] [get_property $port direction]"
  incr count
}
close $out
if {!$count} {
  utl::error FLW 980 "no scan port in the design"
}
puts "MRB scan port constraints: $count ports written to $::env(MRB_SCAN_PORT_OUT).sdc"
