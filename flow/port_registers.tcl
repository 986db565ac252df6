# registers on port paths, as {register {edge interface pins}}
# an input port's register is found through up to three combinational cells
# ahead of its data pin, an output port's register through up to three behind
# it, buffers and inverters not counted; clock, reset, test and scan ports
# have no port register, and a chain's end is left where the stitch puts it
proc port_registers {} {
  set block [ord::get_db_block]
  set edges {ing west cpl west eg0 east eg1 east eg2 north eg3 north ring south scan south}
  set found {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![regexp {^([a-z]+[0-9]?)_} $port -> interface] || ![dict exists $edges $interface]
        || [regexp {^(scan_(en|mode|in|out)|ring_clk|ring_rst_n)} $port]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set frontier [list [list $net 0]]
    set seen {}
    while {[llength $frontier]} {
      set frontier [lassign $frontier item]
      lassign $item net depth
      if {[dict exists $seen [$net getName]] && [dict get $seen [$net getName]] <= $depth} {
        continue
      }
      dict set seen [$net getName] $depth
      if {$input} {
        set terms [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      } else {
        set terms [lmap iterm [list [$net getFirstOutput]] {expr {$iterm ne "NULL" ? $iterm : [continue]}}]
      }
      foreach iterm $terms {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[regexp {^(SDFH|DFF)} [$master getName]]} {
          if {[[$iterm getMTerm] getName] ni {CLK SI SE}} {
            set name [$inst getName]
            set pins [expr {[dict exists $found $name] ? [lindex [dict get $found $name] 2] : {}}]
            dict set found $name [list [dict get $edges $interface] $interface [lsort -unique [linsert $pins end $port]]]
          }
          continue
        }
        # buffers and inverters, which placement and repair add, count no level
        set next [expr {[regexp {^(BUF|INV|HB)} [$master getName]] ? $depth : $depth + 1}]
        if {$next > 3} {
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && ($input ? [$other isOutputSignal] : [$other isInputSignal])} {
            lappend frontier [list [$other getNet] $next]
          }
        }
      }
    }
  }
  return $found
}
