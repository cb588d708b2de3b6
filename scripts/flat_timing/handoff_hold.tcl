set check handoff_hold
set side $::env(SIDE)
source [file join [file dirname [info script]] settings.tcl]
set hold_uncertainty 8
set flat_table $report_dir/handoff_hold_flat.txt
set views_table $report_dir/handoff_hold_views.txt

# hold slack and data arrival at each output, from each clock that it is budgeted against
proc output_slacks {budgets} {
  set rows {}
  dict for {clock ports} $budgets {
    set ends [find_timing_paths -path_delay min -from [get_clocks $clock] -to [get_ports $ports] \
      -group_path_count [llength $ports] -endpoint_path_count 1]
    foreach end $ends {
      set slack [get_property $end slack]
      if {abs($slack) > 1e6} continue
      lappend rows [list [get_full_name [get_property $end endpoint]] $clock [format %.3f $slack] \
        [format %.3f [sta::time_sta_ui [$end data_arrival_time]]]]
    }
  }
  return $rows
}

proc write_table {file header rows} {
  set out [open $file w]
  puts -nonewline $out $header
  foreach row $rows {
    puts $out [join $row " "]
  }
  close $out
}

if {$side eq "flat"} {
  # The block's output budgets count from a register inside it, whose clock path the launching
  # register shares, and a parent's capture register shares none of it. They are set aside
  # while the block's constraints are read, with the input budgets, and each output keeps only
  # its clock for the parent's budget below.
  set budgets {}
  rename ::set_output_delay ::block_output_delay
  rename ::set_input_delay ::block_input_delay
  proc ::set_output_delay {args} {
    set at [lsearch -exact $args -clock]
    if {$at < 0} return
    foreach port [lindex $args end] {
      dict set ::budgets [lindex $args [expr {$at + 1}]] [get_full_name $port] 1
    }
  }
  proc ::set_input_delay {args} {}
  source [file join [file dirname [info script]] top_reference.tcl]
  source [file join [file dirname [info script]] read_design.tcl]
  rename ::set_output_delay {}
  rename ::set_input_delay {}
  rename ::block_output_delay ::set_output_delay
  rename ::block_input_delay ::set_input_delay
  set run "$level $corner $::SIGNOFF_MODE $side"
  if {![dict size $budgets]} {
    fail "the constraints give no output a budget"
  }

  # the parent's budget, 0 ps of hold from the mean clock arrival at the block's own registers
  set header ""
  dict for {clock ports} $budgets {
    if {![dict exists $reference $clock]} {
      fail "no mean clock arrival for $clock"
    }
    set mean [lindex [dict get $reference $clock] 2]
    set object [get_clocks $clock]
    append header [format "# clock %s period %g source %s mean %.3f\n" $clock [get_property $object period] \
      [get_full_name [lindex [get_property $object sources] 0]] $mean]
    dict set budgets $clock [dict keys $ports]
    set_output_delay -clock $clock -min [expr {-$mean}] -add_delay [get_ports [dict get $budgets $clock]]
  }
  set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

  set rows [output_slacks $budgets]
  if {![llength $rows]} {
    fail "no output is timed"
  }
  write_table $flat_table $header $rows
  puts "PASS $check $run: [llength $rows] outputs in $flat_table"
  exit 0
}

if {$side ne "views"} {
  fail "SIDE is flat or views, not $side"
}
set run "$level $corner $::SIGNOFF_MODE $side"

# clocks, budgets and slacks of the flat session
set clocks {}
set flat {}
set budgets {}
set in [open [input $flat_table]]
foreach line [split [read $in] \n] {
  if {[regexp {^# clock (\S+) period (\S+) source (\S+) mean (\S+)$} $line -> clock period source mean]} {
    dict set clocks $clock [list $period $source $mean]
  } elseif {[llength $line] == 4} {
    lassign $line port clock slack arrival
    dict set flat [list $port $clock] [list $slack $arrival]
    dict lappend budgets $clock $port
  }
}
close $in

# standard cells of the fast corner, and the block as its fast view (BREAK reads the slow view,
# whose late arcs must fail)
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_FF_nldm_211120 INVBUF_${vt}_FF_nldm_220122 OA_${vt}_FF_nldm_211120 \
                     SIMPLE_${vt}_FF_nldm_211120 SEQ_${vt}_FF_nldm_220123] {
    read_liberty [input $lib_dir/asap7sc7p5t_$name.lib]
  }
}
set view [input [folder $level]/${design}_[expr {$breaking ? "slow" : "fast"}].lib]
quietly view {
  read_liberty $view
}
set cell [get_lib_cells */$design]
if {[llength $cell] != 1} {
  fail "$view holds no cell $design"
}

# a parent with the block as its one instance, port for port
set ports {}
foreach pin [get_lib_pins [get_full_name $cell]/*] {
  if {[$pin is_bus_bit]} continue
  set name [get_name $pin]
  set range ""
  if {[$pin is_bus]} {
    set bits [lmap bit [get_lib_pins [get_full_name $cell]/$name\[*\]] {regsub {.*\[(\d+)\]$} [get_name $bit] {\1}}]
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  lappend ports [list $name [get_property $pin direction] $range]
}
set parent ${design}_parent
set netlist $report_dir/$parent.v
set out [open $netlist w]
puts $out "module $parent ([join [lmap port $ports {lindex $port 0}] {, }]);"
foreach port $ports {
  lassign $port name direction range
  puts $out "  $direction $range$name;"
}
puts $out "  $design u_$design ([join [lmap port $ports {format ".%s(%s)" [lindex $port 0] [lindex $port 0]}] {, }]);"
puts $out "endmodule"
close $out
quietly link {
  read_verilog $netlist
  link_design $parent
}
puts "read: $view as u_$design of $netlist"

# the parent's constraints, with the drivers and loads of the block's own
set_cmd_units -time ps -capacitance fF
dict for {clock values} $clocks {
  lassign $values period source
  create_clock -name $clock -period $period [get_ports $source]
}
set_propagated_clock [all_clocks]
if {[dict size $clocks] > 1} {
  set_clock_groups -asynchronous {*}[concat {*}[lmap clock [dict keys $clocks] {list -group $clock}]]
}
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports -quiet verdict*]
set_case_analysis 0 [get_ports -quiet {scan_en test_mode}]
dict for {clock names} $budgets {
  set mean [lindex [dict get $clocks $clock] 2]
  set_output_delay -clock $clock -min [expr {-$mean}] -add_delay [get_ports $names]
}

set views {}
foreach row [output_slacks $budgets] {
  lassign $row port clock slack arrival
  dict set views [list $port $clock] [list $slack $arrival]
}
write_table $views_table "" [lmap key [dict keys $views] {concat $key [dict get $views $key]}]

# view slack less flat slack per output, grouped by port name without indices and by clock
set detail [open $report_dir/handoff_hold_ports.txt w]
puts $detail [format "%-28s %-9s %9s %9s %7s %9s %9s" port clock views flat gap "arr views" "arr flat"]
set groups {}
set others {}
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $views]]] {
  lassign $key port clock
  regsub -all {[0-9]+} [regsub {\[[0-9]+\]$} $port ""] {<i>} stem
  if {![dict exists $flat $key] || ![dict exists $views $key]} {
    puts $detail [format "%-28s %-9s %9s %9s %7s" $port $clock \
      [expr {[dict exists $views $key] ? [lindex [dict get $views $key] 0] : "-"}] \
      [expr {[dict exists $flat $key] ? [lindex [dict get $flat $key] 0] : "-"}] "one side"]
    lappend others $port
    dict lappend groups [list $stem $clock] one_side
    continue
  }
  lassign [dict get $views $key] view_slack view_arrival
  lassign [dict get $flat $key] flat_slack flat_arrival
  set gap [expr {$view_slack - $flat_slack}]
  puts $detail [format "%-28s %-9s %9.2f %9.2f %7.2f %9.2f %9.2f" $port $clock $view_slack $flat_slack $gap \
    $view_arrival $flat_arrival]
  dict lappend groups [list $stem $clock] [list $gap $view_slack $flat_slack $port]
}
close $detail

# The parent signs off hold at the block's pins through the view with its hold uncertainty, so
# what the view reads optimistic comes out of that uncertainty, and the rest is the margin.
set report $report_dir/handoff_hold.rpt
set out [open $report w]
puts $out "== hold at the outputs of $level at $corner, through its view in a parent of one instance less flat, ps"
puts $out "a positive gap is optimistic; margin is the hold uncertainty of $hold_uncertainty ps less the worst gap"
puts $out [format "%-18s %-9s %5s %8s %8s %8s %8s %9s %9s %7s %5s" group clock ports worst best mean spread \
  "view wns" "flat wns" margin other]
set least ""
set timed 0
foreach key [lsort [dict keys $groups]] {
  lassign $key stem clock
  set gaps {}
  set view_worst ""
  set flat_worst ""
  set other 0
  foreach item [dict get $groups $key] {
    if {$item eq "one_side"} {
      incr other
      continue
    }
    lassign $item gap view_slack flat_slack port
    lappend gaps $gap
    if {$view_worst eq "" || $view_slack < $view_worst} { set view_worst $view_slack }
    if {$flat_worst eq "" || $flat_slack < $flat_worst} { set flat_worst $flat_slack }
    if {$least eq "" || $hold_uncertainty - $gap < [lindex $least 0]} {
      set least [list [expr {$hold_uncertainty - $gap}] $port $clock]
    }
  }
  if {![llength $gaps]} {
    puts $out [format "%-18s %-9s %5d %8s %8s %8s %8s %9s %9s %7s %5d" $stem $clock 0 - - - - - - - $other]
    continue
  }
  incr timed [llength $gaps]
  set worst [tcl::mathfunc::max {*}$gaps]
  set best [tcl::mathfunc::min {*}$gaps]
  set mean [expr {[tcl::mathop::+ {*}$gaps] / [llength $gaps]}]
  puts $out [format "%-18s %-9s %5d %8.2f %8.2f %8.2f %8.2f %9.2f %9.2f %7.2f %5d" $stem $clock [llength $gaps] \
    $worst $best $mean [expr {$worst - $best}] $view_worst $flat_worst [expr {$hold_uncertainty - $worst}] $other]
}
close $out
puts [exec cat $report]

if {!$timed} {
  fail "no output is timed on both sides"
}
if {[llength $others]} {
  fail "[llength $others] outputs are timed on one side only ([lrange $others 0 4]), in $report_dir/handoff_hold_ports.txt"
}
lassign $least margin port clock
set summary [format "%d outputs, least margin %.2f ps of %s at %s (%s), in %s" $timed $margin $hold_uncertainty $port $clock $report]
if {$margin < 0} {
  fail $summary
}
puts "PASS $check $run: $summary"
