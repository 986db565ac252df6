lassign $argv out made database root
set views [lrange $argv 4 end]

proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\" \t \\t \n \\n} $text]\""
}

proc sha256 {path} {
  return [lindex [exec sha256sum $path] 0]
}

set commit [exec git -C $root rev-parse HEAD]
set changes [exec git -C $root status --porcelain --untracked-files=no]
set work_tree [expr {$changes eq "" ? "clean" : "with uncommitted changes"}]

set entries {}
foreach view $views {
  set name [file tail $view]
  set record [file join $made $name]
  if {![file exists $view] || ![file exists $record]} {
    puts stderr "handoff_manifest: $name has no view or no record"
    exit 1
  }
  set input [open $record]
  lassign [split [string trimright [read $input] \n] \t] recorded kind command
  close $input
  lappend entries [format "    {\"file\": %s, \"view\": %s, \"bytes\": %d, \"sha256\": %s, \"command\": %s}" \
    [quoted $name] [quoted $kind] [file size $view] [quoted [sha256 $view]] [quoted "make handoff: $command"]]
}

set shift_reason "No shift-mode Liberty: in shift mode the scan ports are timed against the\
  edges of shift_clk0 to shift_clk3 at the test_clk port, which the block derives from test_clk\
  on inner clock gates, and write_timing_model gives such ports no arc (only scan_phase against test_clk). The top\
  meets the scan port budgets of trowel_mrb_shift.sdc at the ports, and flat sign-off times them."

set output [open [file join $out manifest.json] w]
puts $output "{"
puts $output "  \"design\": \"trowel_mrb\","
puts $output "  \"database\": [quoted $database],"
puts $output "  \"database_sha256\": [quoted [sha256 $database]],"
puts $output "  \"commit\": [quoted $commit],"
puts $output "  \"work_tree\": [quoted $work_tree],"
puts $output "  \"writer\": \"mk/handoff.mk, flow/handoff_manifest.tcl\","
puts $output "  \"shift_liberty\": [quoted $shift_reason],"
puts $output "  \"files\": \["
puts $output [join $entries ",\n"]
puts $output "  \]"
puts $output "}"
close $output
