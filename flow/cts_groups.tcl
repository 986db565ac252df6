# group of each clock net
# walk up through buffers, inverters and gates to a group clock mux
proc clock_group_of {net} {
  global mrb_group_of_net
  set name [$net getName]
  if {[info exists mrb_group_of_net($name)]} {
    return $mrb_group_of_net($name)
  }
  set group -
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set inst_name [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_group\[(\d)\]\.u_(core|ring)_mux\.u_cell$} $inst_name -> index tree]} {
      set group $tree$index
    } else {
      foreach input {A CLK} {
        set iterm [$inst findITerm $input]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          set group [clock_group_of [$iterm getNet]]
          break
        }
      }
    }
  }
  set mrb_group_of_net($name) $group
  return $group
}

# register latencies of one clock in ps, as {corner,group {values}}
proc clock_group_latencies {clock} {
  global mrb_group_of_net
  array unset mrb_group_of_net
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set times {}
  if {![dict exists $latencies $clock]} {
    return $times
  }
  dict for {pin corners} [dict get $latencies $clock] {
    set group [clock_group_of [[sta::sta_to_db_pin $pin] getNet]]
    dict for {corner seconds} $corners {
      dict lappend times $corner,$group [expr {$seconds * 1e12}]
      dict lappend times $corner,all [expr {$seconds * 1e12}]
    }
  }
  return $times
}

proc clock_mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
