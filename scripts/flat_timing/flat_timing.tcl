set check flat_timing
source [file join [file dirname [info script]] read_design.tcl]

# a copy with one setup endpoint's data a period late, which must fail
if {$breaking} {
  set path [lindex [find_timing_paths -path_delay max] 0]
  set endpoint [get_property $path endpoint]
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $endpoint] -filter "direction == output && is_hierarchical == 0"] 0]
  set_assigned_delay -net -from $driver -to $endpoint 1111
  puts "break: the wire into [get_full_name $endpoint] is 1111 ps long"
}

set report $report_dir/flat_timing_$corner.rpt
sta::redirect_file_begin $report
puts "== worst setup paths ($level, $corner)"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
puts "== worst hold paths ($level, $corner)"
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
sta::redirect_file_end

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  fail "no constrained path"
}
set summary [format "setup %.1f ps (tns %.1f ps), hold %.1f ps, in %s" \
  $setup [sta::total_negative_slack -max] $hold $report]
set verdict [expr {$setup < 0 || $hold < 0 ? "FAIL" : "PASS"}]
set out [open $report a]
puts $out "$verdict: $summary"
close $out
if {$verdict eq "FAIL"} {
  fail $summary
}
puts "PASS $check $level $corner: $summary"
