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

# The lockups behind the scan input ports are clocked early on purpose, so that their falling
# (opening) edge meets the flops' mean arrival. They are found as the flow finds them, by a D that
# traces back through buffers to an input port, and are left out of the spread.
set lockups {}
foreach latch [get_cells -quiet *_lockup*.u_latch] {
  set net [get_nets -quiet -of_objects [get_pins -quiet -of_objects $latch -filter "lib_pin_name == D"]]
  for {set depth 0} {$depth < 10 && $net ne ""} {incr depth} {
    if {[llength [get_ports -quiet -of_objects $net -filter "direction == input"]]} {
      lappend lockups [get_full_name $latch]
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output && is_hierarchical == 0"]
    if {[llength $driver] != 1} break
    set input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "lib_pin_name == A"]
    if {$input eq ""} break
    set net [get_nets -quiet -of_objects $input]
  }
}

# latency of the rising source edge at every register and sram clock pin
sta::worst_slack_cmd max
set latencies {}
set lockup_arrivals {}
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $transition max]
    if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]} continue
    if {$name ne $clock || $mark ne "^"} continue
    set instance [get_full_name [$pin instance]]
    if {$instance in $lockups} {
      dict set lockup_arrivals $instance [list [expr {[$path arrival] * 1e12}] [get_property $pin arrival_max_fall]]
      break
    }
    set group [lindex [split $instance /] 0]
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

foreach group [list $level {*}$copies] {
  if {![dict exists $latencies $group]} {
    fail "$clock reaches no register of $group"
  }
}
foreach latch $lockups {
  if {![dict exists $lockup_arrivals $latch]} {
    fail "no arrival of $clock at the lockup $latch"
  }
}

set all {}
foreach group [lsort [dict keys $latencies]] {
  if {$group ne "srams"} {
    lappend all {*}[dict get $latencies $group]
  }
}
set report $report_dir/clock_tree_$corner.rpt
set out [open $report w]
puts $out "== clock spread of $clock at $corner, port lockups left out"
puts $out [format "%-10s %6s %8s %8s %8s %9s" sinks pins "min ps" "mean ps" "max ps" "spread ps"]
foreach group [lsort [dict keys $latencies]] {
  puts $out [format "%-10s %6d %8.1f %8.1f %8.1f %9.1f" $group {*}[spread [dict get $latencies $group]]]
}
puts $out [format "%-10s %6d %8.1f %8.1f %8.1f %9.1f" all {*}[spread $all]]

set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
set top_mean [lindex [spread [dict get $latencies $level]] 2]
puts $out "\n== port lockups, clocked early so that their falling (opening) edge meets the flops' mean arrival"
if {![llength $lockups]} {
  puts $out none
} else {
  puts $out [format "%-32s %8s %15s %14s" latch "rise ps" "fall - half ps" "$level mean ps"]
}
foreach latch [lsort $lockups] {
  lassign [dict get $lockup_arrivals $latch] rise fall
  puts $out [format "%-32s %8.1f %15.1f %14.1f" $latch $rise [expr {$fall - $half}] $top_mean]
}

# own spreads, each partition's the widest of its copies
set own [list [format "%s own %.1f ps" $level [lindex [spread [dict get $latencies $level]] end]]]
foreach partition $partitions {
  set widest {}
  foreach copy $copies {
    if {[get_property [get_cells $copy] ref_name] eq $partition} {
      lappend widest [lindex [spread [dict get $latencies $copy]] end]
    }
  }
  lappend own [format "%s own %.1f ps" $partition [tcl::mathfunc::max {*}$widest]]
}
lassign [spread $all] count low mean high skew
set summary [format "%s insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f ps across the levels at %d pins, limit %s ps; %s; %d port lockups left out" \
  $clock $low $high $mean $skew $count $skew_limit [join $own ", "] [llength $lockups]]
puts $out "\n$summary"
close $out
puts [exec cat $report]

if {$high <= 0} {
  fail "$clock has no clock tree"
}
if {$skew > $skew_limit} {
  fail $summary
}
puts "PASS $check $level $corner: $summary"
