set level $::env(LEVEL)
set stage $::env(STAGE)
set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
set clock clk_core
set ::env(BLOCK) $level
set ::env(BUILD_DIR) $::env(BUILD_DIR)/$level
source [file join [file dirname [info script]] .. .. flow lib common.tcl]
file mkdir $report_dir

# The tree step's own view for 4_cts (placement estimates, the clock on M5), global-route
# estimates for 5_1_grt, and the extracted parasitics for 6_final.
read_libraries $corner
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_constraints
set_parasitics
if {$stage eq "6_final"} {
  read_spef $build_dir/6_final.spef
} elseif {$stage eq "4_cts"} {
  set_wire_rc -clock -layer [expr {$level eq "kcd" ? "M6" : "M5"}]
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
set_propagated_clock [all_clocks]
unset_timing_derate

# the gate above a clock net, or none for the free tree
proc gate_above {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# the root of the top's region above a clock net
proc region_above {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match clkregion_* [$driver getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
  return none
}

# a register whose outputs feed only scan inputs and scan out ports
proc scan_only {inst} {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SI"} {
        return 0
      }
      incr loads
    }
    foreach port [[$iterm getNet] getBTerms] {
      if {![string match scan_out* [$port getName]]} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}

# A leaf buffer whose branch buffer stands across a macro from it, both within the macro's span,
# is reached around the macro's end, which placement estimates do not see.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc across_macro {leaf} {
  set input [$leaf findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
    return 0
  }
  lassign [[[$input getNet] getFirstOutput] getAvgXY] found x0 y0
  lassign [$input getAvgXY] found x1 y1
  foreach box $::macros {
    lassign $box left bottom right top
    if {min($x0, $x1) < $left && max($x0, $x1) > $right && min($y0, $y1) > $bottom && max($y0, $y1) < $top} {
      return 1
    }
    if {min($y0, $y1) < $bottom && max($y0, $y1) > $top && min($x0, $x1) > $left && max($x0, $x1) < $right} {
      return 1
    }
  }
  return 0
}

# rising clock arrival at every register and sram clock pin, in ps
sta::worst_slack_cmd max
set arrivals {}
set leaves {}
set groups {}
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} continue
  set name [get_full_name $pin]
  set arrival [expr {[$path arrival] * 1e12}]
  dict set arrivals $name $arrival
  set inst [sta::sta_to_db_inst [$pin instance]]
  set net [[$inst findITerm [$pin port_name]] getNet]
  set leaf [[[$net getFirstOutput] getInst] getName]
  set gate [gate_above $net]
  dict set leaves $name $leaf
  dict lappend groups all $name
  if {[[$inst getMaster] isBlock]} {
    dict lappend groups [expr {[string match fakeram* [[$inst getMaster] getName]] ? "srams" : "partition pins"}] $name
    continue
  }
  dict lappend groups registers $name
  if {$level eq "kcd"} {
    dict lappend groups "region [region_above $net]" $name
  }
  if {$gate eq ""} {
    dict lappend groups free $name
  } else {
    dict lappend groups gated $name
    dict lappend groups "gate $gate" $name
  }
  if {[across_macro [[$net getFirstOutput] getInst]]} {
    dict lappend groups "branch across" $name
  } else {
    dict lappend groups "branch beside" $name
  }
  if {[string match *_across_* $leaf]} {
    dict lappend groups across $name
  } else {
    dict lappend groups "not across" $name
  }
  if {[scan_only $inst]} {
    dict lappend groups scan-only $name
  }
}

proc clock_path {pin} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set inst [sta::sta_to_db_inst [[get_pins $pin] instance]]
  set iterm [$inst findITerm [lindex [split $pin /] end]]
  set rows {}
  while {[$iterm getNet] ne "NULL" && ![llength [[$iterm getNet] getBTerms]]} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    set cell [$driver getInst]
    set output [get_pins [$cell getName]/[[$driver getMTerm] getName]]
    set sinks 0
    foreach term [$net getITerms] {
      incr sinks [$term isInputSignal]
    }
    lassign [$driver getAvgXY] found x0 y0
    lassign [$iterm getAvgXY] found x1 y1
    set input [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    lappend rows [format "  %-62s %-20s %3d sinks %6.1f um  at %6.1f ps  wire %5.1f ps  %5.1f fF" \
      [$cell getName] [[$cell getMaster] getName] $sinks [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}] \
      $input [expr {$input - [get_property $output arrival_max_rise]}] \
      [expr {[[get_nets -of_objects $output] capacitance [sta::cmd_scene] max] * 1e15}]]
    set inst $cell
    set iterm [$cell findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$cell findITerm CLK]
    }
  }
  return [lreverse $rows]
}

proc by_arrival {a b} {
  return [expr {[dict get $::arrivals $a] < [dict get $::arrivals $b] ? -1 : 1}]
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [llength $values] $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
}

# every pin with its leaf buffer, for comparing stages
set out [open $report_dir/tree_groups_${stage}_$corner.pins w]
dict for {pin arrival} $arrivals {
  puts $out [format "%s %.2f %s" $pin $arrival [dict get $leaves $pin]]
}
close $out

set out [open $report_dir/tree_groups_${stage}_$corner.rpt w]
puts $out "== $clock arrival by group, $level $stage at $corner, no derate"
puts $out [format "%-40s %6s %8s %8s %8s %8s  %s" group pins "min ps" "mean ps" "max ps" "spread" "early end / late end"]
set order [list all registers srams "partition pins" free gated {*}[lsort [lsearch -all -inline [dict keys $groups] "gate *"]] \
  {*}[lsort -dictionary [lsearch -all -inline [dict keys $groups] "region *"]] across "not across" "branch across" "branch beside" scan-only]
foreach group $order {
  if {![dict exists $groups $group]} {
    puts $out [format "%-40s %6d" $group 0]
    continue
  }
  set pins [lsort -command by_arrival [dict get $groups $group]]
  set values [lmap pin $pins {dict get $arrivals $pin}]
  puts $out [format "%-40s %6d %8.1f %8.1f %8.1f %8.1f  %s / %s" $group {*}[spread $values] [lindex $pins 0] [lindex $pins end]]
}

# clock paths to the ends: each driver, its sinks, the distance and arrival at the next pin down,
# the wire's share of that arrival and the net's load
set pins [lsort -command by_arrival [dict get $groups all]]
foreach {label picks} [list early [lrange $pins 0 4] late [lrange $pins end-4 end]] {
  foreach pin $picks {
    puts $out [format "\n== %s %s at %.1f ps" $label $pin [dict get $arrivals $pin]]
    puts $out [join [clock_path $pin] \n]
  }
}
close $out
puts [exec cat $report_dir/tree_groups_${stage}_$corner.rpt]
