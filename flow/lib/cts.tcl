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

# Each sram clock pin gets a buffer of its own, driven from the net that feeds the leaf
# buffer nearest to it, or from a level above that to clock the sram early.
proc hang_on_tree {pin leaves level} {
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  lassign [$pin getAvgXY] found x y
  set nearest ""
  set distance inf
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set span [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$span < $distance} {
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
  set early 0
  dict for {gate values} $latencies {
    if {$gate eq "" || [mean $values] > $target - $clock_gate_window} continue
    set pin [get_pins -of_objects [dict get $gates $gate] -filter "lib_pin_name == CLK"]
    puts [format "cts: %s at %.1f ps, free tree at %.1f ps" $gate [mean $values] $target]
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins $pin \
      -buffer_name clkdelay_$added -net_name clkdelay_net_$added
    incr added
    incr early
  }
  if {!$early} break
  estimate_parasitics -placement
}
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
