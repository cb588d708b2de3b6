set check flat_timing

source [file join [file dirname [info script]] top_reference.tcl]

source [file join [file dirname [info script]] read_design.tcl]
if {![dict size $reference]} {
  fail "the constraints took no port reference from /opt/signoff/sdc.tcl"
}

# a copy with one setup endpoint's data a capture period late, which must fail
if {$breaking} {
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
  set endpoint [get_property $path endpoint]
  set period [format %.0f [get_property [get_property $path endpoint_clock] period]]
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $endpoint] -filter "direction == output && is_hierarchical == 0"] 0]
  set_assigned_delay -net -from $driver -to $endpoint $period
  puts "break: the wire into [get_full_name $endpoint] is $period ps long"
}

# worst paths
set mode $::SIGNOFF_MODE
set report $report_dir/flat_timing_${mode}_$corner.rpt
sta::redirect_file_begin $report
puts "== files read ($level)"
foreach netlist $netlists {
  puts "netlist     $netlist"
}
foreach {path spef} $parasitics {
  puts [format "parasitics  %-10s %s" [expr {$path eq "" ? $design : $path}] $spef]
}

puts "\n== port reference ($level, $mode, $corner), midway between early and late"
puts [format "%-10s %-56s %9s %9s %9s" clock "reference pin" arrival mean registers]
dict for {clock values} $reference {
  lassign $values pin arrival mean count
  puts [format "%-10s %-56s %9.1f %9.1f %9d" $clock $pin $arrival $mean $count]
}
foreach {side label} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -group_path_count 3 -sort_by_slack]
  if {![llength $ends]} {
    sta::redirect_file_end
    fail "no constrained $label path"
  }
  puts "\n== worst $label paths, three per group"
  puts [format "%9s  %-10s %s" slack clock "startpoint, endpoint"]
  foreach end $ends {
    # a set_max_delay path to an internal pin (the reset port into a synchronizer's bypass) has no
    # capturing clock
    set clock [get_property $end endpoint_clock]
    set clock [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
    puts [format "%9.1f  %-10s %s, %s" [get_property $end slack] $clock \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  puts "\n== worst $label path"
  report_checks -path_delay $side -to [get_property [lindex $ends 0] endpoint] -format full_clock_expanded -digits 1
}
sta::redirect_file_end

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  fail "no constrained path"
}
# Lockup latches that borrow read 0 ps of setup, which hides every other endpoint, so the worst
# flop, sram or port endpoint is given beside.
set other ""
foreach end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
  set endpoint [get_property $end endpoint]
  set cell [get_cells -quiet -of_objects $endpoint]
  if {$cell ne "" && [string match D?L* [get_property $cell ref_name]]} continue
  set other [format "%.1f ps at %s" [get_property $end slack] [get_full_name $endpoint]]
  break
}
if {$other eq ""} {
  fail "no setup endpoint but latches among the worst 500"
}
set summary [format "setup %.1f ps (tns %.1f ps; worst endpoint but the lockup latches %s), hold %.1f ps, in %s" \
  $setup [sta::total_negative_slack -max] $other $hold $report]
set verdict [expr {$setup < 0 || $hold < 0 ? "FAIL" : "PASS"}]
set out [open $report a]
puts $out "$verdict: $summary"
close $out

# The top's ECO stage repairs flat misses and near misses at the top, so each listed endpoint
# carries the top's own cells on its path (setup) or the top's pin nearest the endpoint (hold).
proc own {pin} {
  set name [get_full_name $pin]
  foreach copy $::copies {
    if {[string match $copy/* $name]} {
      return 0
    }
  }
  return 1
}
proc entry_pin {pin} {
  foreach hierarchical [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "is_hierarchical == 1"] {
    if {[llength [split [get_full_name $hierarchical] /]] == 2} {
      return [get_full_name $hierarchical]
    }
  }
  return ""
}
if {[info exists ::env(FLAT_LIST)]} {
  set lines {}
  set counts {}
  foreach {kind delay margin} [list setup max $::env(SETUP_MARGIN) hold min $::env(HOLD_MARGIN)] {
    set listed {}
    foreach end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
                   -slack_max $margin -sort_by_slack] {
      set endpoint [get_property $end endpoint]
      set name [get_full_name $endpoint]
      set slack [get_property $end slack]
      if {[dict exists $listed $name]} continue
      dict set listed $name 1

      # a latch that borrows time reads slack 0 and meets its check
      set cell [get_cells -quiet -of_objects $endpoint]
      if {$slack >= 0 && $cell ne "" && [string match D?L* [get_property $cell ref_name]]} continue

      set pins [lmap point [get_property $end points] {get_property $point pin}]
      set top {}
      if {$kind eq "setup"} {
        foreach pin $pins {
          if {[own $pin] && [get_property $pin direction] eq "output" && [get_cells -quiet -of_objects $pin] ne ""} {
            lappend top [get_full_name [get_cells -of_objects $pin]]
          }
        }
      } else {
        for {set index [expr {[llength $pins] - 1}]} {$index > 0} {incr index -1} {
          set pin [lindex $pins $index]
          if {![own $pin]} {
            if {[own [lindex $pins [expr {$index - 1}]]]} {
              set top [entry_pin $pin]
              break
            }
          } elseif {[get_property $pin direction] eq "input" && [get_cells -quiet -of_objects $pin] ne ""} {
            set top [get_full_name $pin]
            break
          }
        }
      }
      set state [expr {$slack < 0 ? "miss" : "near"}]
      lappend lines [format "%s flat_%s %s %.2f %s" $state $kind $name $slack [expr {[llength $top] ? [join $top] : "-"}]]
      dict incr counts "$state $kind"
    }
  }
  set out [open $::env(FLAT_LIST) w]
  puts -nonewline $out [join [lmap line $lines {string cat $line \n}] ""]
  close $out
  puts [format "fix: flat %s %s %s: worst setup %.2f ps, hold %.2f ps; %s" $level $mode $corner $setup $hold \
    [expr {[dict size $counts] ? $counts : "no miss or near miss"}]]
  exit 0
}
if {$verdict eq "FAIL"} {
  fail $summary
}
puts "PASS $check $run: $summary"
