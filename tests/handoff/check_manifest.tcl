lassign $argv folder database
source [file join [file dirname [info script]] .. .. flow check_report.tcl]

set path [file join $folder manifest.json]
if {![file readable $path]} {
  puts "MISS  no manifest in $folder"
  exit 2
}
set input [open $path]
set text [read $input]
close $input

# source
foreach key {database database_sha256 commit work_tree shift_liberty} {
  if {[regexp "\"$key\": \"(\[^\"\]+)\"" $text -> value]} {
    pass "$key: [string range $value 0 79]"
  } else {
    miss "manifest names no $key"
  }
}
if {[regexp {"database": "([^"]+)"} $text -> named] && $named ne $database} {
  miss "the views come from $named, not from $database"
}
if {[regexp {"commit": "([0-9a-f]+)"} $text -> commit] && [string length $commit] != 40} {
  miss "commit $commit is no full hash"
}

# listed files
set listed {}
foreach {line name bytes sha command} [regexp -all -inline -line \
    {^\s*\{"file": "([^"]+)", "view": "[^"]+", "bytes": (\d+), "sha256": "([0-9a-f]+)", "command": "([^"]+)"\}} $text] {
  lappend listed $name
  set file [file join $folder $name]
  if {![file exists $file]} {
    miss "$name is in the manifest but not in $folder"
  } elseif {[file size $file] != $bytes || [lindex [exec sha256sum $file] 0] ne $sha} {
    miss "$name differs from the manifest"
  } else {
    pass "$name ($bytes bytes), $command"
  }
}

foreach name {trowel_mrb.gds trowel_mrb.v trowel_mrb_scan_chains.txt trowel_mrb.lef trowel_mrb_ss.spef trowel_mrb_ff.spef
              trowel_mrb_func.sdc trowel_mrb_shift.sdc trowel_mrb_func_ss.lib trowel_mrb_func_ff.lib} {
  if {$name ni $listed} {
    miss "the manifest lists no $name"
  }
}
foreach file [glob -nocomplain -directory $folder *] {
  set name [file tail $file]
  if {$name ne "manifest.json" && $name ni $listed} {
    miss "$name lies in $folder but is not in the manifest"
  }
}

if {$misses > 0} {
  puts "check_manifest: $misses misses"
  exit 1
}
puts "check_manifest: [llength $listed] files as listed"
