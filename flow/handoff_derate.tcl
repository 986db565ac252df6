source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join $::env(MRB_ROOT) flow handoff_figures.tcl]
read_db $::env(MRB_HANDOFF_ODB)
set work $::env(MRB_HANDOFF_WORK)
set stem $::env(MRB_HANDOFF_STEM)
set corner $::env(CORNERS)

# port figures with and without the derates
# write_timing_model leaves out set_timing_derate, so its setup and hold arcs
# miss the block's 5% on the data and clock paths. Each such arc gets the
# difference of the two figures, and delay arcs are left to the top's own
# derates.
set input [open $work/$stem.slews]
set slews [dict create]
while {[gets $input line] >= 0} {
  dict set slews [lindex $line 0] [lrange $line 1 2]
}
close $input
set port_clocks [handoff_sdc_form $::env(MRB_HANDOFF_SDC) $work/$stem.zero.sdc 1 $slews]
read_spef $::env(MRB_HANDOFF_SPEF)
read_sdc $work/$stem.zero.sdc
read_spef $::env(MRB_HANDOFF_SPEF)
set_clock_uncertainty 0 [all_clocks]
set ports [dict keys $port_clocks]
set derated [handoff_port_figures $ports $port_clocks]
unset_timing_derate
set plain [handoff_port_figures $ports $port_clocks]

# output arcs
# a model arc has one table, which the tool fills with the latest
# clock-to-output. The fast view takes the earliest instead, so that hold at
# the top is not read against the late arrival.
set output_side [dict get {slow late fast early} $corner]

set input [open $work/$stem.raw.lib]
set lines [split [read $input] \n]
close $input

set pin ""
set type ""
set table ""
set patched 0
set shifted 0
set missing {}
set untimed {}
set mismatches {}
set output [open $::env(MRB_HANDOFF_LIB).part w]
foreach line $lines {
  if {[regexp {^(\s*)comment\s*:} $line -> indent]} {
    set line "${indent}comment : \"written by flow/handoff_model.tcl and flow/handoff_derate.tcl, $corner corner, setup and hold with the block's derates\";"
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> table]} {
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
  } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
    set table ""
  } elseif {[regexp {^(\s*)values\("([^"]+)"\);$} $line -> indent values] && $table ne ""
             && [dict exists {setup_rising setup hold_rising hold rising_edge output} $type]} {
    set kind [dict get {setup_rising setup hold_rising hold rising_edge output} $type]
    if {$kind eq "output"} {
      if {$output_side eq "early"} {
        if {[dict exists $plain $pin late $table] && [dict exists $plain $pin early $table]} {
          set shift [expr {[dict get $plain $pin late $table] - [dict get $plain $pin early $table]}]
          set values [join [lmap value [split $values ,] {format %.5f [expr {$value - $shift}]}] ,]
          incr shifted
        } else {
          lappend untimed $pin
        }
      }
    } elseif {[dict exists $derated $pin $kind $table] && [dict exists $plain $pin $kind $table]} {
      set mismatch [expr {$values - [dict get $plain $pin $kind $table]}]
      if {abs($mismatch) > 1.0} {
        lappend mismatches [list $pin $kind $table $values [dict get $plain $pin $kind $table]]
      } else {
        set delta [expr {[dict get $derated $pin $kind $table] - [dict get $plain $pin $kind $table]}]
        set values [format %.5f [expr {$values + $delta}]]
        incr patched
      }
    } else {
      lappend missing "$pin $type $table"
    }
    set line "${indent}values(\"$values\");"
  }
  puts $output $line
}
close $output

puts "handoff: $stem: $patched setup and hold values with derates, $shifted output tables moved to the earliest arrival"
# an arc that the port figure does not reproduce is left as the tool wrote
# it, which is the case for the resets, since the model ignores the
# set_max_delay that bounds their paths
puts "handoff: $stem: [llength $mismatches] arcs kept as written, more than 1 ps from the port figure"
foreach mismatch $mismatches {
  puts "handoff:   $mismatch"
}
# outputs under a false path in this mode have no earliest arrival, and keep the tool's table
if {[llength $untimed] > 0} {
  puts "handoff: $stem: [llength [lsort -unique $untimed]] outputs untimed in this mode keep the latest clock-to-output: [lsort -unique $untimed]"
}
if {[llength $missing] > 0} {
  utl::error FLW 973 "$stem: no port figure for [llength $missing] arcs: [lrange $missing 0 9]"
}
file rename -force $::env(MRB_HANDOFF_LIB).part $::env(MRB_HANDOFF_LIB)
