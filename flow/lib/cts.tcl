source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$block_name/clock.tcl

read_libraries
read_db $build_dir/3_place.odb
read_constraints
set_parasitics
set_repair_cells

# Every port that switches needs a buffer of its own at sign-off. Placement leaves them out,
# so they are added here, ahead of the tree and its repairs.
buffer_ports -inputs -outputs

# the platform's clock wire is 51 ohm/um, the tree runs on m5 at 19
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# the tree builder gives macros a tree of their own, which clocked them far from the
# registers, so the sram clock pins are taken off now and hung on the register tree after
set sram_clocks {}
foreach master $macro_masters {
  foreach inst [srams $master] {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin
    $pin disconnect
  }
}

repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -repair_clock_nets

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

# leaf buffers of the free register tree
proc leaf_buffers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    if {[gate_above [[$inst findITerm A] getNet]] ne ""} continue
    foreach load [[[$inst getFirstOutput] getNet] getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}

proc segment_crosses {x0 y0 x1 y1 box} {
  lassign $box left bottom right top
  set t0 0.0
  set t1 1.0
  foreach {p q} [list [expr {$x0 - $x1}] [expr {$x0 - $left}] [expr {$x1 - $x0}] [expr {$right - $x0}] \
                      [expr {$y0 - $y1}] [expr {$y0 - $bottom}] [expr {$y1 - $y0}] [expr {$top - $y0}]] {
    if {$p == 0} {
      if {$q < 0} {
        return 0
      }
      continue
    }
    set t [expr {double($q) / $p}]
    if {$p < 0} {
      set t0 [expr {max($t0, $t)}]
    } else {
      set t1 [expr {min($t1, $t)}]
    }
    if {$t0 > $t1} {
      return 0
    }
  }
  return 1
}

# both ways around the corner between two points cross the box
proc l_route_blocked {x0 y0 x1 y1 box} {
  return [expr {([segment_crosses $x0 $y0 $x1 $y0 $box] || [segment_crosses $x1 $y0 $x1 $y1 $box])
             && ([segment_crosses $x0 $y0 $x0 $y1 $box] || [segment_crosses $x0 $y1 $x1 $y1 $box])}]
}

# Each sram clock pin gets a buffer of its own, driven from the net that feeds the leaf
# buffer nearest to it, or from a level above that to clock the sram early. A leaf across another
# sram is passed over: with the tag srams against the north edge, a leaf 45 um away across them
# clocked a context sram 40 ps after the registers.
proc hang_on_tree {pin leaves level} {
  global macro_halo
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set halo [expr {int($macro_halo * $dbu)}]
  lassign [$pin getAvgXY] found x y
  set others {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || $inst eq [$pin getInst]} continue
    set box [$inst getBBox]
    lappend others [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  set nearest ""
  set distance inf
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set span [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    set blocked 0
    foreach box $others {
      set blocked [expr {$blocked || [l_route_blocked $leaf_x $leaf_y $x $y $box]}]
    }
    if {$span < $distance && !$blocked} {
      set distance $span
      set nearest $leaf
    }
  }
  set source [[$nearest findITerm A] getNet]
  for {set step 0} {$step < $level} {incr step} {
    set driver [$source getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} break
    set source [[[$driver getInst] findITerm A] getNet]
  }
  set name "[[$pin getInst] getName]_clk"
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_$name]
  [$buffer findITerm A] connect $source
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s from %s, %d levels above the leaf %.1f um away" [[$pin getInst] getName] [$source getName] $step [expr {$distance / $dbu}]]
}

set leaves [leaf_buffers]
foreach pin $sram_clocks {
  hang_on_tree $pin $leaves $sram_clock_level
}

# budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# The builder can leave a register alone on a branch buffer, some 50 ps ahead of the rest of its
# gate's registers, which alone set the tree's spread. Each such register is moved to the nearest
# leaf net under the same gate.
proc leaf_nets_by_gate {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst getFirstOutput] getNet]
    set registers 0
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    if {$registers > 2} {
      dict lappend nets [gate_above $net] $net
    }
  }
  return $nets
}

proc move_stray_registers {window} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm CLK]
    dict lappend arrivals [gate_above [$iterm getNet]] [list $iterm [get_property $pin arrival_max_rise]]
  }
  set leaves ""
  set moved 0
  dict for {gate entries} $arrivals {
    set values [lmap entry $entries {lindex $entry 1}]
    set target [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    foreach entry $entries {
      lassign $entry iterm arrival
      if {$arrival > $target - $window} continue
      if {$leaves eq ""} {
        set leaves [leaf_nets_by_gate]
      }
      if {![dict exists $leaves $gate]} continue
      lassign [$iterm getAvgXY] found x y
      set nearest ""
      set distance inf
      foreach net [dict get $leaves $gate] {
        lassign [[[$net getFirstOutput] getInst] getLocation] net_x net_y
        set span [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$span < $distance} {
          set distance $span
          set nearest $net
        }
      }
      set from [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect $nearest
      puts [format "cts: %s at %.1f ps, %.1f ps early, from %s to %s" [[$iterm getInst] getName] $arrival [expr {$target - $arrival}] $from [$nearest getName]]
      incr moved
    }
  }
  if {$moved} {
    estimate_parasitics -placement
  }
}
move_stray_registers $clock_stray_window

# a buffer of the same size on the same input, driving the given sinks from a net of its own
proc sibling_buffer {inst net suffix sinks x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [$inst getMaster] [$inst getName]$suffix]
  [$buffer findITerm A] connect [[$inst findITerm A] getNet]
  set out [odb::dbNet_create $block [$net getName]$suffix]
  $out setSigType CLOCK
  [$buffer findITerm Y] connect $out
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $out
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The global router takes leaf clock nets as signals. In the pipeline's dense replay and fill
# entries, leaf nets 35 to 50 um across ran twice their length on M2 and M3 and reached 110 ps
# edges. Where a level sets a span, each wider leaf net is split: a second buffer of the same size,
# on the same input, drives the half of its registers farther from the first.
proc split_wide_leaves {span} {
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set split 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst getFirstOutput] getNet]
    set sinks {}
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend sinks $iterm
      if {[[[$iterm getInst] getMaster] isSequential]} {
        incr registers
      }
    }
    if {$registers < 4} continue
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$width <= $span} continue

    lassign [$inst getLocation] driver_x driver_y
    set far {}
    foreach iterm $sinks x $xs y $ys {
      lappend far [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
    }
    set far [lrange [lsort -real -decreasing -index 0 $far] 0 [expr {[llength $far] / 2 - 1}]]
    set sum_x 0
    set sum_y 0
    foreach entry $far {
      incr sum_x [lindex $entry 2]
      incr sum_y [lindex $entry 3]
    }
    set buffer [sibling_buffer $inst $net _split [lmap entry $far {lindex $entry 1}] \
      [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]
    puts [format "cts: %s %.1f um across, %d of %d sinks to %s" [$net getName] $width [llength $far] [llength $sinks] [$buffer getName]]
    incr split
  }
  if {$split} {
    estimate_parasitics -placement
  }
}
if {[info exists clock_leaf_span]} {
  split_wide_leaves $clock_leaf_span
}

# A leaf buffer on the far side of an sram from some of its registers reached them only around the
# sram's end, 40 um each way on M2 and M3, and their clock edges reached 150 ps at SS on global-route
# parasitics. Registers across a macro from their leaf buffer get a buffer of their own on their
# side, on the same input, or the buffer moves to them when they are all of its sinks. A register
# that either way around the corner reaches without crossing the macro stays. Only leaf nets are
# split: on a gate's own output, the added buffers slowed its edge to 300 ps.
proc split_leaves_across_macros {} {
  global macro_halo
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set halo [expr {int($macro_halo * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict set macros [$inst getName] [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  set split 0
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set feed [[[$inst findITerm A] getNet] getFirstOutput]
    if {$feed eq "NULL" || [string match ICG* [[[$feed getInst] getMaster] getName]]} continue
    set net [[$inst getFirstOutput] getNet]
    lassign [[$inst getFirstOutput] getAvgXY] found driver_x driver_y
    set sinks 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr sinks
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend registers $iterm
      }
    }
    set across {}
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found x y
      dict for {macro box} $macros {
        if {[l_route_blocked $driver_x $driver_y $x $y $box]} {
          lassign $box left bottom right top
          set side [expr {$x < $left ? "west" : $x > $right ? "east" : $y < $bottom ? "south" : "north"}]
          dict lappend across "$macro $side" [list $iterm $x $y]
          break
        }
      }
    }
    dict for {key entries} $across {
      set x [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / double([llength $entries])}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]] / double([llength $entries])}]
      if {[llength $entries] == $sinks} {
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        puts [format "cts: %s moved to its %d sinks %s of %s" [$inst getName] $sinks [lindex $key 1] [lindex $key 0]]
        incr moved
        continue
      }
      set buffer [sibling_buffer $inst $net _across_$split [lmap entry $entries {lindex $entry 0}] \
        [expr {int($x)}] [expr {int($y)}]]
      puts [format "cts: %s, %d of %d sinks %s of %s to %s" [$net getName] [llength $entries] $sinks \
        [lindex $key 1] [lindex $key 0] [$buffer getName]]
      incr split
    }
  }
  puts "cts: $split leaf buffers added and $moved moved across macros"
  if {$split || $moved} {
    estimate_parasitics -placement
  }
}
if {[info exists clock_leaf_span]} {
  split_leaves_across_macros
}

# The gated branches read 15 to 25 ps faster on placement estimates than once routed, and the delay
# buffers that they got on those estimates made them the tree's late end at global route. Where a
# level asks for it, the branches and leaves are balanced on global-route parasitics, each pass's
# delay buffers routed incrementally.
if {[info exists clock_balance_routed]} {
  detailed_placement
  set_global_routing_layer_adjustment M2-M5 $route_adjustment
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  pin_access
  global_route -congestion_iterations $route_iterations_global
  estimate_parasitics -global_routing
  proc before_delays {} {
    global_route -start_incremental
  }
  proc after_delays {} {
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
} else {
  proc before_delays {} {}
  proc after_delays {} {
    estimate_parasitics -placement
  }
}

proc latencies_by_gate {} {
  set latencies {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    dict lappend latencies [gate_above [[$inst findITerm CLK] getNet]] [get_property $pin arrival_max_rise]
  }
  return $latencies
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The builder balances a gated branch by an estimate of its depth, and left some 40 ps
# early, which cost hold buffers on every scan path out of them. Each such branch gets
# delay buffers ahead of its gate until it is within the window of the free tree's mean.
# The free tree is the target because it does not move as gated branches are delayed.
set gates {}
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  dict set gates [[sta::sta_to_db_inst $cell] getName] $cell
}
set added 0
for {set pass 0} {$pass < 4} {incr pass} {
  set latencies [latencies_by_gate]
  set target [mean [dict get $latencies ""]]
  set early {}
  dict for {gate values} $latencies {
    if {$gate eq "" || [mean $values] > $target - $clock_gate_window} continue
    puts [format "cts: %s at %.1f ps, free tree at %.1f ps" $gate [mean $values] $target]
    lappend early [get_pins -of_objects [dict get $gates $gate] -filter "lib_pin_name == CLK"]
  }
  if {![llength $early]} break
  before_delays
  foreach pin $early {
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins $pin \
      -buffer_name clkdelay_$added -net_name clkdelay_net_$added
    incr added
  }
  after_delays
}

# The builder's leaves spread over some 30 ps. Where a level sets a window, each leaf buffer
# further than that ahead of the free tree's mean gets a delay buffer ahead of it.
proc latencies_by_leaf {} {
  set latencies {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    dict lappend latencies [[$driver getInst] getName] [get_property $pin arrival_max_rise]
  }
  return $latencies
}

if {[info exists clock_leaf_window]} {
  for {set pass 0} {$pass < 3} {incr pass} {
    set target [mean [dict get [latencies_by_gate] ""]]
    set early {}
    dict for {leaf values} [latencies_by_leaf] {
      if {[mean $values] > $target - $clock_leaf_window} continue
      puts [format "cts: leaf %s at %.1f ps, free tree at %.1f ps" $leaf [mean $values] $target]
      lappend early [get_pins $leaf/A]
    }
    if {![llength $early]} break
    before_delays
    foreach pin $early {
      insert_buffer -buffer_cell $clock_delay_buffer -load_pins $pin \
        -buffer_name clkdelay_$added -net_name clkdelay_net_$added
      incr added
    }
    after_delays
  }
}
# A delay buffer adds some 30 ps at SS, more than the spread of most branches' means, so what is
# left is trimmed by threshold voltage: each leaf buffer, and each sram's clock buffer, whose sinks
# lie further than the window from the registers' mean is moved a flavour slower or faster (SLVT,
# LVT, RVT), some 5 ps a step. The flavours share one layout, so the routes stand.
proc flavour_step {inst step} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(\w+)_ASAP7_75t_(SL|L|R)$} $master -> cell flavour]} {
    return 0
  }
  set flavours {SL L R}
  set index [expr {[lsearch $flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return 0
  }
  replace_cell [$inst getName] ${cell}_ASAP7_75t_[lindex $flavours $index]
  return 1
}

proc sram_arrivals {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    dict set arrivals [[$driver getInst] getName] [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
  }
  return $arrivals
}

if {[info exists clock_trim_window]} {
  set block [ord::get_db_block]
  for {set pass 0} {$pass < 3} {incr pass} {
    set target [mean [concat {*}[dict values [latencies_by_gate]]]]
    set trimmed 0
    set means [dict map {leaf values} [latencies_by_leaf] {mean $values}]
    foreach {leaf value} [concat $means [sram_arrivals]] {
      set offset [expr {$value - $target}]
      if {abs($offset) <= $clock_trim_window} continue
      incr trimmed [flavour_step [$block findInst $leaf] [expr {$offset > 0 ? -1 : 1}]]
    }
    puts [format "cts: trim pass %d, register mean %.1f ps, %d buffers moved a flavour" $pass $target $trimmed]
    if {!$trimmed} break
    before_delays
    after_delays
  }
}

# The chains were stitched along bands before the tree, so most hops joined flops on different
# leaves, and on the gated and free trees, whose means lie 9 to 15 ps apart: 3,195 of the
# pipeline's 4,504 hold buffers in release 1.0 sat on scan hops. Each chain keeps its flops and is
# stitched again by clock leaf and then by place.
source $flow_dir/lib/scan.tcl
set out [open $build_dir/reports/scan_chains_4_cts.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  relink_by_leaf [port_net "scan_in\[$chain\]"] "scan_out\[$chain\]" $sync_first_stage $out $chain
}
close $out
estimate_parasitics -placement

report_stage 4_1_tree
report_clock_skew -setup
report_clock_skew -hold

detailed_placement
estimate_parasitics -placement

# setup and hold at both corners
repair_timing -setup -setup_margin $clock_setup_margin -repair_tns 100 -max_utilization 80
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing -hold -hold_margin $clock_hold_margin -max_utilization 80
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_stage 4_cts
save_stage 4_cts
