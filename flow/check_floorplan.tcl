source [file join [file dirname [info script]] check_report.tcl]

proc plain_name {object} {
  string map {\\ {} / .} [$object getName]
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

proc wire_shapes {wire} {
  set shapes {}
  set path_iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set shape [odb::new_dbWirePathShape]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $shape]} {
      set layer [$shape cget -layer]
      if {$layer ne "NULL"} {
        set box [$shape cget -shape]
        lappend shapes [list [$layer getName] [$layer getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# inputs
foreach name {CHECK_ODB CHECK_SETTINGS CHECK_CHAINS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "MISS  cannot read $name ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}])"
    exit 2
  }
}
set settings {}
set stream [open $::env(CHECK_SETTINGS)]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*(\w+)\s*[:=]\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $stream
foreach key {MAX_ROUTING_LAYER MIN_ROUTING_LAYER} {
  if {![dict exists $settings $key]} {
    puts "MISS  $key missing from $::env(CHECK_SETTINGS)"
    exit 2
  }
}
if {[catch {read_db $::env(CHECK_ODB)} error]} {
  puts "MISS  cannot read $::env(CHECK_ODB): $error"
  exit 2
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# keep-out at the northeast corner
set keepout [expr {25 * $dbu}]
set k_x0 [expr {[$die xMax] - $keepout}]
set k_y0 [expr {[$die yMax] - $keepout}]
set k_x1 [$die xMax]
set k_y1 [$die yMax]
set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $k_x0 $k_y0 $k_x1 $k_y1]} {
    lappend inside [plain_name $inst]
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[overlaps $box $k_x0 $k_y0 $k_x1 $k_y1]} {
        lappend inside "pin [$bterm getName]"
      }
    }
  }
}

# the routed shapes are read once here, for the layer check as well, because
# a wire's bounding box cannot be read from Tcl
set top_level [[$tech findLayer M7] getRoutingLevel]
set routed_above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $k_x0 $k_y0 $k_x1 $k_y1]} {
        lappend inside "supply wire [$net getName] [[$box getTechLayer] getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set signal [expr {[$net getSigType] ni {POWER GROUND}}]
  foreach shape [wire_shapes $wire] {
    lassign $shape layer level x0 y0 x1 y1
    if {$x0 < $k_x1 && $x1 > $k_x0 && $y0 < $k_y1 && $y1 > $k_y0} {
      lappend inside "wire [$net getName] $layer"
    }
    if {$signal && $level > $top_level} {
      dict set routed_above [$net getName] $layer 1
    }
  }
}
set inside [lsort -unique $inside]
if {[llength $inside] == 0} {
  pass "keep-out 25 x 25 um at the northeast corner is empty"
} else {
  miss "keep-out holds [llength $inside] objects: [lrange $inside 0 9]"
}

# utilization of the core less the keep-out
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set k_cx0 [expr {max($k_x0, [$core xMin])}]
set k_cy0 [expr {max($k_y0, [$core yMin])}]
set cut [expr {max(0.0, double([$core xMax] - $k_cx0)) * max(0.0, double([$core yMax] - $k_cy0))}]
set area [expr {double([$core dx]) * [$core dy] - $cut}]
set utilization [expr {100.0 * $used / $area}]
set text [format "utilization %.1f%% of the core less the keep-out (%.0f of %.0f um2), window 50%% to 60%%, target 53%%" $utilization [expr {$used / $dbu / $dbu}] [expr {$area / $dbu / $dbu}]]
if {$utilization >= 50.0 && $utilization <= 60.0} {
  pass $text
} else {
  miss $text
}

# pin sides
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  switch -regexp -- $name {
    {^(ing|cpl)_} { set want west }
    {^eg[01]_} { set want east }
    {^eg[23]_} { set want north }
    {^(ring_|scan_|test_clk$|core_clk$|core_rst_n$)} { set want south }
    default { set want none }
  }
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    set side unplaced
  } elseif {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } else {
    set side inside
  }
  incr counted
  if {$side ne $want} {
    lappend wrong "$name $side (wants $want)"
  }
}
if {[llength $wrong] == 0} {
  pass "$counted signal pins on their sides"
} else {
  miss "[llength $wrong] pins off their side: [lrange $wrong 0 9]"
}

# port registers at their pins
# every register on a port path lies in the band along its pins' edge, and
# within the given distance of the nearest of its pins
source [file join [file dirname [info script]] port_registers.tcl]
set band_depth {west 7.2 east 8.64 north 5.4 south 10.8}
set pin_distance_um 50.0
set far {}
set deep {}
set worst 0.0
set worst_register -
set port_register_count 0
dict for {name entry} [port_registers] {
  lassign $entry edge interface pins
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  switch $edge {
    west { set reach [expr {[$box xMax] - [$core xMin]}] }
    east { set reach [expr {[$core xMax] - [$box xMin]}] }
    north { set reach [expr {[$core yMax] - [$box yMin]}] }
    south { set reach [expr {[$box yMax] - [$core yMin]}] }
  }
  set reach [expr {$reach / double($dbu)}]
  if {$reach > [dict get $band_depth $edge] + 0.001} {
    lappend deep [format "%s %.1f um from the %s edge" [string map {\\ {}} $name] $reach $edge]
  }
  set nearest Inf
  foreach port $pins {
    set pin_box [[$block findBTerm $port] getBBox]
    set distance [expr {(abs(([$pin_box xMin] + [$pin_box xMax]) / 2.0 - $x) + abs(([$pin_box yMin] + [$pin_box yMax]) / 2.0 - $y)) / $dbu}]
    set nearest [expr {min($nearest, $distance)}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_register [string map {\\ {}} $name]
  }
  if {$nearest > $pin_distance_um} {
    lappend far [format "%s %.1f um" [string map {\\ {}} $name] $nearest]
  }
  incr port_register_count
}
if {$port_register_count < 2000} {
  miss "only $port_register_count port registers found, expected about 2,000"
} elseif {[llength $deep] || [llength $far]} {
  miss "[llength $deep] port registers outside their band ([lrange $deep 0 4]), [llength $far] farther than $pin_distance_um um from their pins ([lrange $far 0 4])"
} else {
  pass [format "%d port registers in their bands (%s um deep), farthest %.1f um from its pins (%s), limit %.0f um" \
    $port_register_count [join [dict values $band_depth] /] $worst $worst_register $pin_distance_um]
}

# macro row
set banks {}
set descriptors {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128"} {
    lappend banks [list $inst [[$inst getBBox] xMin]]
  } elseif {$master eq "fakeram_256x64"} {
    lappend descriptors [list $inst [[$inst getBBox] yMin]]
  } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
    miss "unexpected macro [plain_name $inst] ($master)"
  }
}
set edge [expr {2 * $dbu}]
if {[llength $banks] != 8 || [llength $descriptors] != 2} {
  miss "[llength $banks] fakeram_256x128 and [llength $descriptors] fakeram_256x64 placed, want 8 and 2"
} else {
  set banks [lsort -integer -index 1 $banks]
  set descriptors [lsort -integer -index 1 $descriptors]
  set row_misses 0
  set bank_east 0
  for {set pair 0} {$pair < 4} {incr pair} {
    set west [lindex $banks [expr {2 * $pair}] 0]
    set east [lindex $banks [expr {2 * $pair + 1}] 0]
    set channel [expr {double([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]
    foreach inst [list $west $east] want {MY R0} {
      set name [plain_name $inst]
      if {[$inst getOrient] ne $want} {
        miss "bank $pair: $name is [$inst getOrient], wants $want"
        incr row_misses
      }
      if {[regexp {\[(\d+)\]} $name -> index] && $index != $pair} {
        miss "bank $pair: $name is out of order, west to east"
        incr row_misses
      }
      if {[[$inst getBBox] yMin] > [$core yMin] + $edge} {
        miss "bank $pair: $name is not on the south edge"
        incr row_misses
      }
    }
    if {$channel < 5.0 || $channel > 15.0} {
      miss [format "bank %d: channel %.2f um, wants about 10" $pair $channel]
      incr row_misses
    }
    set bank_east [expr {max($bank_east, [[$east getBBox] xMax])}]
  }
  set lower [lindex $descriptors 0 0]
  set upper [lindex $descriptors 1 0]
  foreach inst [list $lower $upper] {
    if {[$inst getOrient] ne "MY"} {
      miss "descriptor [plain_name $inst] is [$inst getOrient], wants MY"
      incr row_misses
    }
    if {[[$inst getBBox] xMin] < $bank_east} {
      miss "descriptor [plain_name $inst] is not east of the banks"
      incr row_misses
    }
  }
  if {[[$lower getBBox] xMin] != [[$upper getBBox] xMin]
      || [[$lower getBBox] yMin] > [$core yMin] + $edge
      || [[$upper getBBox] yMin] < [[$lower getBBox] yMax]
      || [[$upper getBBox] yMin] > [[$lower getBBox] yMax] + $edge} {
    miss "descriptor macros are not stacked on the south edge"
    incr row_misses
  }
  set east_channel [expr {double([$core xMax] - [[$lower getBBox] xMax]) / $dbu}]
  if {$east_channel < 10.0 || $east_channel > 20.0} {
    miss [format "east channel %.2f um, wants about 15" $east_channel]
    incr row_misses
  }
  if {$row_misses == 0} {
    pass [format "macro row: 4 bank pairs MY/R0 west to east, descriptor pair MY stacked at the east end, east channel %.2f um" $east_channel]
  }
}

# routing layers
set layer_misses 0
set max_layer [dict get $settings MAX_ROUTING_LAYER]
set min_layer [dict get $settings MIN_ROUTING_LAYER]
if {$max_layer ne "M7"} {
  miss "MAX_ROUTING_LAYER is $max_layer, wants M7"
  incr layer_misses
}
if {![regexp {^M[1-7]$} $min_layer]} {
  miss "MIN_ROUTING_LAYER is $min_layer, wants M1 to M7"
  incr layer_misses
}
foreach key {IO_PLACER_H IO_PLACER_V} {
  if {[dict exists $settings $key] && ![regexp {^M[1-7]$} [dict get $settings $key]]} {
    miss "$key is [dict get $settings $key], wants M1 to M7"
    incr layer_misses
  }
}
if {[$block getMaxRoutingLayer] > $top_level} {
  miss "database routes signals up to level [$block getMaxRoutingLayer]"
  incr layer_misses
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        miss "pin [$bterm getName] on [[$box getTechLayer] getName]"
        incr layer_misses
      }
    }
  }
}
dict for {name layers} $routed_above {
  foreach layer [dict keys $layers] {
    miss "net $name routed on $layer"
    incr layer_misses
  }
}
if {$layer_misses == 0} {
  pass "routing layers $min_layer to $max_layer, pins and signal wires on M7 or below"
}

# chains, read from the description and traced in the database
set chains {}
set unparsed {}
set stream [open $::env(CHECK_CHAINS)]
set chain -1
set number 0
foreach line [split [read $stream] \n] {
  incr number
  if {[regexp {^chain (\d+) group (\d+) scan_in (\S+) scan_out (\S+) length (\d+) out_parity ([01])\s*$} $line -> chain group scan_in scan_out length out_parity]} {
    dict set chains $chain [dict create group $group scan_in $scan_in scan_out $scan_out length $length out_parity $out_parity elements {}]
  } elseif {$chain >= 0 && [regexp {^\s+(flop|latch) (\S+) (\S+) (core|ring) ([01]) ([01])\s*$} $line -> kind name cell tree inverts parity]} {
    dict with chains $chain {
      lappend elements [list $kind $name $tree [expr {$parity ^ $inverts}]]
    }
  } elseif {![regexp {^\s*(#.*)?$} $line]} {
    lappend unparsed $number
  }
}
close $stream
if {[llength $unparsed] > 0} {
  miss "line [lindex $unparsed 0] of $::env(CHECK_CHAINS) not understood ([llength $unparsed] such lines)"
}

# map of instances by plain name
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [plain_name $inst] $inst
}

# inversion through a buffer or an inverter, empty for any other cell
proc repeater {master} {
  if {[regexp {^(BUF|HB)} $master]} {
    return 0
  }
  if {[regexp {^INV} $master]} {
    return 1
  }
  return {}
}

# group and tree of the clock root behind a pin, through buffers, inverters
# and clock gates, marked inverted after an odd count of inverters
proc clock_root {iterm} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[regexp {^g_group\[(\d)\]\.u_(core|ring)_mux\.u_cell$} [plain_name $inst] -> group tree]} {
      if {$inversions % 2} {
        return [list $group $tree inverted]
      }
      return [list $group $tree]
    }
    set master [[$inst getMaster] getName]
    set inversion [repeater $master]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {$inversion ne ""} {
      incr inversions $inversion
      set iterm [$inst findITerm A]
    } else {
      return {}
    }
  }
  return {}
}

# scan sinks of a net with their parity, through the buffers and inverters
# that repair and the clock-tree stage may add
# only scan ports count as sinks, because a flop's QN reaches its functional
# output ports through an inverter
proc scan_sinks {net parity} {
  set found {}
  set todo [list [list $net $parity]]
  for {set depth 0} {[llength $todo] > 0} {incr depth} {
    if {$depth == 64} {
      lappend found "over 64 buffers deep"
      break
    }
    set next {}
    foreach item $todo {
      lassign $item current parity
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [plain_name $inst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set inversion [repeater $master]
        if {([string match SDFH* $master] && $pin eq "SI")
            || ([string match DLL* $master] && $pin eq "D" && [string match scan_lockup_* $name])} {
          lappend found [list $name $parity]
        } elseif {$inversion ne ""} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend next [list $out [expr {$parity ^ $inversion}]]
          }
        }
      }
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found [list "port [$bterm getName]" $parity]
        }
      }
    }
    set todo $next
  }
  return $found
}

set chain_misses [llength $unparsed]
set latches 0
set on_chain {}
set per_group {0 0 0 0}
set lengths {}
if {[dict size $chains] != 32} {
  miss "[dict size $chains] chains described, want 32"
  incr chain_misses
}
dict for {chain info} $chains {
  dict with info {}
  if {$group != $chain / 8} {
    miss "chain $chain is in group $group, wants [expr {$chain / 8}]"
    incr chain_misses
  }
  lset per_group $group [expr {[lindex $per_group $group] + 1}]
  set flops 0
  set port [$block findBTerm $scan_in]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    miss "chain $chain: no net on $scan_in"
    incr chain_misses
    continue
  }
  set net [$port getNet]
  set parity_out 0
  set off_root {}
  set previous_tree {}
  set latch_pending 0
  foreach element $elements {
    lassign $element kind name tree parity
    if {![dict exists $by_name $name]} {
      miss "chain $chain: $name is not in the database"
      incr chain_misses
      break
    }
    set inst [dict get $by_name $name]
    set sinks [scan_sinks $net $parity_out]
    if {$sinks ne [list [list $name $parity]]} {
      set reached [join [lmap sink $sinks {join $sink " at parity "}] ", "]
      miss "chain $chain: [$net getName] reaches [expr {$reached eq "" ? "no scan sink" : $reached}], wants $name at parity $parity"
      incr chain_misses
      break
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root ne [list $group $tree]} {
      lappend off_root "$kind $name from {$root}, wants group $group $tree tree"
    }
    if {$kind eq "latch"} {
      incr latches
      set latch_pending 1
      set output Q
      set parity_out $parity
    } else {
      incr flops
      dict incr on_chain $name
      if {$previous_tree ne "" && $previous_tree ne $tree && !$latch_pending} {
        miss "chain $chain: no lockup latch ahead of $name between the $previous_tree and $tree trees"
        incr chain_misses
      }
      set previous_tree $tree
      set latch_pending 0
      set output QN
      set parity_out [expr {1 - $parity}]
    }
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL"} {
      miss "chain $chain: $name drives nothing"
      incr chain_misses
      break
    }
  }
  if {[llength $off_root] > 0} {
    miss "chain $chain: [llength $off_root] cells clocked off their root, first [lindex $off_root 0]"
    incr chain_misses
  }
  if {$net ne "NULL" && [scan_sinks $net $parity_out] ne [list [list "port $scan_out" $out_parity]]} {
    miss "chain $chain: does not end on $scan_out at parity $out_parity"
    incr chain_misses
  }
  if {$flops != $length} {
    miss "chain $chain: $flops flops traced, $length described"
    incr chain_misses
  }
  lappend lengths $flops
}
if {$per_group ne {8 8 8 8}} {
  miss "chains per group $per_group, want 8 each"
  incr chain_misses
}
set scan_flops 0
set off_chain {}
set twice {}
dict for {name inst} $by_name {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $on_chain $name]} {
      lappend off_chain $name
    } elseif {[dict get $on_chain $name] != 1} {
      lappend twice $name
    }
  }
}
if {[llength $off_chain] > 0} {
  miss "[llength $off_chain] scan flops on no chain: [lrange $off_chain 0 9]"
  incr chain_misses
}
if {[llength $twice] > 0} {
  miss "[llength $twice] scan flops on more than one chain: [lrange $twice 0 9]"
  incr chain_misses
}
if {[llength $lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {100.0 * ($longest - $shortest) / $longest}]
  if {$spread > 1.0} {
    miss [format "chain lengths %d to %d differ by %.2f%%" $shortest $longest $spread]
    incr chain_misses
  }
  if {$chain_misses == 0} {
    pass [format "32 chains, 8 a group, lengths %d to %d (%.2f%%), %d scan flops each on one chain, %d lockup latches" \
      $shortest $longest $spread $scan_flops $latches]
  }
}

if {$misses > 0} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all targets met"
exit 0
