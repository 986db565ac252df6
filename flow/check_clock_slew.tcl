source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MRB_SLEW_ODB)
set corner $::env(CORNERS)
set mode $::env(MRB_SLEW_MODE)
set sdc $::env(MRB_SLEW_SDC)

# limit
# the clock-path limit is the one that the mode's constraints set
set limits {}
set file [open $sdc]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s} $line -> value]} {
    lappend limits $value
  }
}
close $file
if {[llength [lsort -unique $limits]] != 1} {
  utl::error FLW 970 "$sdc sets [llength [lsort -unique $limits]] clock-path slew limits, expected one: $limits"
}
set limit [lindex $limits 0]

# parasitics and constraints
read_spef $::env(MRB_SLEW_SPEF)
set ::clock_tree_built 1
if {$mode eq "shift"} {
  source [file join $::env(MRB_ROOT) flow shift_gates.tcl]
}
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(MRB_SLEW_SPEF)

# every pin that a clock reaches
set pins 0
set over 0
set worst 0.0
set worst_pin -
set report [open $::env(MRB_SLEW_REPORT) w]
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  incr pins
  set slew [expr {[get_property $pin slew_max] * 1.0}]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    incr over
    puts $report [format "%s %.1f" [get_full_name $pin] $slew]
  }
}
close $report
if {$pins == 0} {
  utl::error FLW 971 "no pin carries a clock in $mode mode at the $corner corner"
}
set line [format "clock-path slew %s %s: %d pins, worst %.1f ps at %s, %d over %s ps" \
  $mode $corner $pins $worst $worst_pin $over $limit]
puts "MRB $line"
if {$over} {
  utl::error FLW 972 $line
}
