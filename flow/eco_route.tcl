source $::env(SCRIPTS_DIR)/util.tcl
source [file join $::env(MRB_ROOT) flow eco_nets.tcl]
read_db $::env(MRB_ECO_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stem $::env(RESULTS_DIR)/$::env(MRB_ECO_STEM)

# nets to route again
# nets with a pin within MRB_ECO_ROUTE_HALO of a changed cell are routed with
# the touched ones, because the router stopped with DRT-1231 (no access point)
# on untouched nets 1.35 and 4.7 um from new buffers, and so are the nets that
# an earlier try named in DRT-1231
set names {}
switch $::env(MRB_ECO_ROUTE) {
  all {
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        lappend names [$net getName]
      }
    }
    set origin "every signal net"
  }
  touched {
    set route {}
    foreach name [eco_read_names $::env(RESULTS_DIR)/$::env(MRB_ECO_EARLIER).nets] {
      dict set route $name 1
    }
    set touched [dict size $route]

    set halo [expr {round($::env(MRB_ECO_ROUTE_HALO) * $dbu)}]
    set bin [expr {5 * $dbu}]
    set areas {}
    foreach name [eco_read_names $::env(RESULTS_DIR)/$::env(MRB_ECO_EARLIER).cells] {
      set box [[$block findInst $name] getBBox]
      set area [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                  [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
      lassign $area x0 y0 x1 y1
      for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
        for {set row [expr {$y0 / $bin}]} {$row <= $y1 / $bin} {incr row} {
          dict lappend areas $column,$row $area
        }
      }
    }
    foreach iterm [$block getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      set keys {}
      for {set column [expr {[$box xMin] / $bin}]} {$column <= [$box xMax] / $bin} {incr column} {
        for {set row [expr {[$box yMin] / $bin}]} {$row <= [$box yMax] / $bin} {incr row} {
          lappend keys $column,$row
        }
      }
      foreach key $keys {
        if {![dict exists $areas $key]} {
          continue
        }
        foreach area [dict get $areas $key] {
          lassign $area x0 y0 x1 y1
          if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
            dict set route [$net getName] 1
            break
          }
        }
      }
    }
    set near [expr {[dict size $route] - $touched}]

    if {[file exists $stem.retry]} {
      foreach name [eco_read_names $stem.retry] {
        dict set route $name 1
      }
    }
    set names [dict keys $route]
    set origin "$touched touched, $near more with a pin within $::env(MRB_ECO_ROUTE_HALO) um of a changed cell,\
      [expr {[llength $names] - $touched - $near}] more named by DRT-1231 in earlier tries"
  }
  default {
    utl::error FLW 857 "MRB_ECO_ROUTE is $::env(MRB_ECO_ROUTE), not touched or all"
  }
}

# wires
set destroyed 0
set gone 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    incr gone
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 858 "[llength $names] nets to route ($origin), wires of $destroyed destroyed, $gone no longer in the design"

if {[llength $names] == $gone} {
  utl::info FLW 862 "no nets to route again"
} else {
  # room for the router
  # the router takes 26 GB or more at four threads, so it waits for that much
  # memory to be free rather than push another job, or itself, out
  set needed_kb [expr {$::env(MRB_ECO_ROUTE_GB) * 1048576}]
  for {set minutes 0} {$minutes < 60} {incr minutes} {
    regexp {MemAvailable:\s+(\d+)} [exec cat /proc/meminfo] -> available_kb
    if {$available_kb >= $needed_kb} {
      break
    }
    utl::info FLW 844 "[expr {$available_kb / 1048576}] GB free, waiting for $::env(MRB_ECO_ROUTE_GB)"
    after 60000
  }
  if {$available_kb < $needed_kb} {
    utl::error FLW 845 "no $::env(MRB_ECO_ROUTE_GB) GB free for detailed routing after an hour"
  }

  # detailed route
  # a router error leaves only its code in the Tcl result, so the router's
  # output goes to a log of its own, where the nets that DRT-1231 names are found
  set drc_report $::env(REPORTS_DIR)/$::env(MRB_ECO_STEM)_drc.rpt
  set route_log $::env(LOG_DIR)/$::env(MRB_ECO_STEM)_detailed_route.log
  file delete $drc_report
  set failed [catch {
    tee -file $route_log [list detailed_route -output_drc $drc_report -verbose 1 \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
  } message]
  if {$failed} {
    set file [open $route_log]
    set lines [regexp -all -inline -line {^\[ERROR DRT-1231\].*$} [read $file]]
    close $file
    if {![llength $lines] || $::env(MRB_ECO_ROUTE) eq "all"} {
      utl::error FLW 859 "detailed route stopped: $message"
    }
    set named {}
    foreach line $lines {
      # the database escapes brackets in names inside the block, the message may not
      foreach token [regexp -all -inline {[^\s(),']+} [string range $line 17 end]] {
        set token [string trimright $token .:]
        set plain [string map {\\ {}} $token]
        set candidates [list $token $plain [string map {[ \\[ ] \\]} $plain]]
        set slash [string last / $plain]
        if {$slash > 0} {
          lappend candidates [string map {[ \\[ ] \\]} [string range $plain 0 $slash-1]][string range $plain $slash end]
        }
        foreach name [lsort -unique $candidates] {
          set net NULL
          if {[string first / $name] > 0} {
            set iterm [$block findITerm $name]
            if {$iterm ne "NULL"} {
              set net [$iterm getNet]
            }
          }
          if {$net eq "NULL"} {
            set bterm [$block findBTerm $name]
            if {$bterm ne "NULL"} {
              set net [$bterm getNet]
            }
          }
          if {$net eq "NULL"} {
            set net [$block findNet $name]
          }
          if {$net ne "NULL"} {
            lappend named [$net getName]
          }
        }
      }
    }
    if {![llength $named]} {
      utl::error FLW 860 "DRT-1231 names no net of the design: [join $lines {; }]"
    }
    set fresh 0
    foreach name $named {
      if {$name ni $names} {
        incr fresh
      }
    }
    if {!$fresh} {
      utl::error FLW 863 "DRT-1231 on [join [lsort -unique $named] {, }], whose wires this try had destroyed already"
    }
    set file [open $stem.retry a]
    puts $file [join [lsort -unique $named] "\n"]
    close $file
    utl::error FLW 861 "DRT-1231 on [join [lsort -unique $named] {, }], whose wires the next try destroys as well"
  }
  set markers 0
  if {[file exists $drc_report]} {
    set markers [regexp -all -line {^violation type:} [exec cat $drc_report]]
  }
  utl::info FLW 846 "$markers router markers after the ECO route"
}
if {![design_is_routed]} {
  utl::error FLW 847 "unrouted nets after the ECO route"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
eco_write_names $stem.nets $names
write_db $stem.odb
