set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  utl::error FLW 701 "scan_replace: no port scan_en"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

set swapped 0
set kept {}
set unscannable {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]

  # the shift clock counter is cleared asynchronously and sets the phase of
  # every group, so it stays a plain flop outside the chains
  if {[regexp {^u_shift_clock[./]} $name]} {
    lappend kept $name
    continue
  }

  # a synchronizer's first stage may go metastable, so no chain may end on
  # it or pass through it: it keeps its plain flop
  if {[regexp {^(u_core_rst_sync|u_ring_rst_sync|u_core_rst_ring_sync)[./]meta_n(\$|$)} $name]
      || [regexp {[./]meta(\$|$)} $name]} {
    lappend kept $name
    continue
  }

  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> size vt]} {
    lappend unscannable "$name ($master)"
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 702 "scan_replace: no SDFHx${size}_ASAP7_75t_$vt for $name"
  }

  # swapMaster refuses masters with other pins, so the flop is rebuilt
  # under its own name with its nets
  set pins {}
  foreach pin {CLK D QN} {
    lappend pins $pin [[$inst findITerm $pin] getNet]
  }
  set raw_name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $raw_name]
  foreach {pin net} $pins {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_en_net
  incr swapped
}

if {[llength $unscannable] > 0} {
  utl::error FLW 703 "scan_replace: [llength $unscannable] registers have no scan equivalent: [lrange $unscannable 0 9]"
}

puts "scan_replace: $swapped flops swapped to SDFH, SE on [$scan_en_net getName]"
puts "scan_replace: [llength $kept] registers kept out of the chains"
foreach name [lsort $kept] {
  puts "  $name"
}
