set check clock_tree
source [file join [file dirname [info script]] .. flat_timing read_design.tcl]
set clock clk_core
set skew_limit $::env(SKEW_LIMIT)

# figures of the tree itself, without the on-chip variation derate
unset_timing_derate

# a copy with the first sram's clock 150 ps late, which must fail
if {$breaking} {
  set sram [lindex [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] 0]
  set pin [get_pins [get_full_name $sram]/clk]
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output && is_hierarchical == 0"] 0]
  set_assigned_delay -net -from $driver -to $pin 150
  puts "break: the clock wire into [get_full_name $pin] is 150 ps long"
}

# latency of the rising source edge at every register and sram clock pin
sta::worst_slack_cmd max
set latencies {}
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $transition max]
    if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]} continue
    if {$name ne $clock || $mark ne "^"} continue
    set group [lindex [split [get_full_name [$pin instance]] /] 0]
    if {$group ni $copies} {
      set group $level
    }
    dict lappend latencies $group [expr {[$path arrival] * 1e12}]
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
      dict lappend latencies srams [expr {[$path arrival] * 1e12}]
    }
    break
  }
}
if {![dict size $latencies]} {
  fail "no register on a propagated $clock"
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $low $mean $high [expr {$high - $low}]]
}

set all {}
foreach group [lsort [dict keys $latencies]] {
  if {$group ne "srams"} {
    lappend all {*}[dict get $latencies $group]
  }
}
set report $report_dir/clock_tree_$corner.rpt
set out [open $report w]
puts $out [format "%-10s %6s %8s %8s %8s %8s" sinks pins "min ps" "mean ps" "max ps" "skew ps"]
foreach group [lsort [dict keys $latencies]] {
  puts $out [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f" $group {*}[spread [dict get $latencies $group]]]
}
puts $out [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f" all {*}[spread $all]]
close $out
puts [exec cat $report]

lassign [spread $all] count low mean high skew
set summary [format "%s insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps at %d pins, limit %s ps" \
  $clock $low $high $mean $skew $count $skew_limit]
if {$high <= 0} {
  fail "$clock has no clock tree"
}
if {$skew > $skew_limit} {
  fail $summary
}
puts "PASS $check $level $corner: $summary"
