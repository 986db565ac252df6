# a written SDC without the clock ports' driving cells. Ports named in slews
# lose theirs too and get the slew that it gave them, and with zero_delays
# every port delay is 0 against its clock at the port, so that slack reads as
# the port's own setup, hold or clock-to-output. Returns the clocks of each
# delayed port.
proc handoff_sdc_form {source target zero_delays {slews {}}} {
  set input [open $source]
  set text [read $input]
  close $input

  set clock_ports {}
  foreach {match port} [regexp -all -inline -line {^create_clock .*\[get_ports \{([^\}]+)\}\]$} $text] {
    lappend clock_ports $port
  }

  set port_clocks [dict create]
  set dropped 0
  set output [open $target w]
  foreach line [split $text \n] {
    if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port]} {
      if {$port in $clock_ports} {
        incr dropped
        continue
      }
      if {[dict exists $slews $port]} {
        lassign [dict get $slews $port] rise fall
        puts $output "set_input_transition -rise $rise \[get_ports {$port}\]"
        puts $output "set_input_transition -fall $fall \[get_ports {$port}\]"
        continue
      }
    }
    if {[regexp {^(set_input_delay|set_output_delay) .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$} \
           $line -> command clock port]} {
      dict lappend port_clocks $port $clock
      if {$zero_delays} {
        if {[llength [lsearch -all -exact [dict get $port_clocks $port] $clock]] == 1} {
          puts $output "$command 0 -clock \[get_clocks {$clock}\] -add_delay \[get_ports {$port}\]"
        }
        continue
      }
    }
    puts $output $line
  }
  close $output

  if {$dropped != [llength $clock_ports]} {
    utl::error FLW 971 "$source: [llength $clock_ports] clock ports, but $dropped driving cells on them"
  }
  if {$zero_delays} {
    set written [open $target]
    set form [read $written]
    close $written
    if {[string first -reference_pin $form] >= 0} {
      utl::error FLW 972 "$target still holds a port delay against a reference pin"
    }
  }
  set clocks [dict create]
  dict for {port names} $port_clocks {
    dict set clocks $port [lsort -unique $names]
  }
  return $clocks
}

# slew at each data input that its driving cell gives, rise and fall, read at
# the port's pin on the worst path from it
proc handoff_port_slews {ports} {
  set slews [dict create]
  foreach name $ports {
    set port [get_ports $name]
    if {[get_property $port direction] ne "input"} {
      continue
    }
    set path [find_timing_paths -from $port -path_delay max]
    if {$path eq ""} {
      continue
    }
    set pin [get_property [lindex [get_property $path points] 0] pin]
    dict set slews $name [lmap rf {rise fall} {format %.4f [get_property $pin slew_max_$rf]}]
  }
  return $slews
}

# port figures against an ideal clock edge at the port, read as slacks under
# the zero-delay form with no uncertainty: setup and hold of an input, latest
# and earliest clock-to-output of an output
proc handoff_port_figures {ports port_clocks} {
  set figures [dict create]
  foreach name $ports {
    set port [get_ports $name]
    if {![dict exists $port_clocks $name] || [llength [dict get $port_clocks $name]] != 1} {
      continue
    }
    set period [get_property [get_clocks [dict get $port_clocks $name]] period]
    foreach rf {rise fall} {
      set late [get_property $port slack_max_$rf]
      set early [get_property $port slack_min_$rf]
      if {[get_property $port direction] eq "input"} {
        if {$late ne "INF"} {
          dict set figures $name setup $rf [expr {$period - $late}]
        }
        if {$early ne "INF"} {
          dict set figures $name hold $rf [expr {-$early}]
        }
      } else {
        if {$late ne "INF"} {
          dict set figures $name late $rf [expr {$period - $late}]
        }
        if {$early ne "INF"} {
          dict set figures $name early $rf $early
        }
      }
    }
  }
  return $figures
}
