source [file join [file dirname [info script]] .. lib common.tcl]
source $flow_dir/$block_name/clock.tcl

load_stage $build_dir/3_place.odb

# Every port that switches needs a buffer of its own at sign-off.
buffer_ports -inputs -outputs

# the trunk and the branches cross the partitions on M6 and M7
set_wire_rc -clock -layer M6
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc box_um {inst} {
  set box [[[ord::get_db_block] findInst $inst] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::dbu}}]
}

# a placed buffer on its own output net, driven from the given net
proc clock_buffer {name master x y source} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $source
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x * $::dbu)}] [expr {int($y * $::dbu)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# channel centre lines from the placed partitions
lassign [box_um u_vpipe2] south_x south_y south_right south_top
lassign [box_um u_vpipe0] north_x north_bottom
lassign [box_um u_vpipe1] east_x
lassign [box_um u_dir] dir_x dir_y dir_right dir_top
set west_channel [expr {($south_right + $dir_x) / 2}]
set east_channel [expr {($dir_right + $east_x) / 2}]
set middle [expr {($south_top + $north_bottom) / 2}]

# the clock port's net, whatever buffer_ports left on it
set root_net [[$block findBTerm clk_core] getNet]
set sinks [$root_net getITerms]

# trunk from the port across the south band and up the directory's west channel
set band [expr {$south_y / 2}]
set trunk [clock_buffer clktrunk_0 $trunk_buffer $west_channel $band $root_net]
set steps [expr {int(ceil(($middle - $band) / $trunk_spacing))}]
for {set step 1} {$step < $steps} {incr step} {
  set trunk [clock_buffer clktrunk_$step $trunk_buffer $west_channel [expr {$band + $step * ($middle - $band) / $steps}] $trunk]
}
set hub [clock_buffer clkhub $trunk_buffer $west_channel $middle $trunk]

# branches to the partitions' clock pins, the east pair behind one buffer across the directory
set east [clock_buffer clkbranch_east $branch_buffer $east_channel $middle $hub]
set branches {}
foreach {partition source} [list u_vpipe0 $hub u_vpipe2 $hub u_dir $hub u_vpipe1 $east u_vpipe3 $east] {
  set pin [[$block findInst $partition] findITerm clk_core]
  lassign [$pin getAvgXY] found x y
  set x [expr {$partition eq "u_dir" ? $west_channel : double($x) / $dbu}]
  set y [expr {$partition eq "u_dir" ? double($y) / $dbu : $middle}]
  $pin disconnect
  set net [clock_buffer clkbranch_$partition $branch_buffer $x $y $source]
  $pin connect $net
  dict set branches $partition [$block findInst clkbranch_$partition]
}

# top registers hang on a tree of their own below the hub
set registers [clock_buffer clkroot_registers $clock_root_buffer $west_channel $middle $hub]
foreach pin $sinks {
  if {[[$pin getInst] getName] in {u_vpipe0 u_vpipe1 u_vpipe2 u_vpipe3 u_dir}} continue
  $pin disconnect
  $pin connect $registers
}
set fabric [[$block findBTerm clk_fab] getNet]

# The trunk is legalized and then fixed, since the tree builder otherwise moved the registers'
# root 72 um across the directory.
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^clk(trunk_|hub$|branch_|root_registers$)} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

estimate_parasitics -placement
repair_clock_inverters
clock_tree_synthesis -clk_nets [list [$registers getName] [$fabric getName]] \
  -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -repair_clock_nets

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# insertion delay inside a partition, from its slow view, midway between first and last register
proc partition_insertion {master} {
  set in [open [partition_view $master _slow.lib]]
  set text [read $in]
  close $in
  set start [string first {pin("clk_core")} $text]
  set insertion {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
    regexp -start $at {values\("([0-9.eE+-]+)"\)} $text -> value
    lappend insertion $value
  }
  return [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# latency of each group at the slow corner: top registers, and each partition's pin plus its insertion
proc group_latencies {} {
  set latencies {}
  set registers {}
  foreach pin [all_registers -clock_pins -clock clk_core] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    lappend registers [get_property $pin arrival_max_rise]
  }
  dict set latencies registers [mean $registers]
  foreach partition {u_vpipe0 u_vpipe1 u_vpipe2 u_vpipe3 u_dir} {
    set pin [get_pins $partition/clk_core]
    set master [[[ord::get_db_block] findInst $partition] getMaster]
    dict set latencies $partition [expr {[get_property $pin arrival_max_rise] + [partition_insertion [$master getName]]}]
  }
  return $latencies
}

# Groups earlier than the latest by more than the window get one delay buffer a pass ahead of
# their branch, the registers ahead of their tree's root. The target stays at the first latest
# latency, or the groups overtake one another and climb together.
dict set branches registers [$block findInst clkroot_registers]
set latencies [group_latencies]
dict for {group latency} $latencies {
  puts [format "cts: %-9s %6.1f ps before balancing" $group $latency]
}
set target [tcl::mathfunc::max {*}[dict values $latencies]]
set added 0
for {set pass 0} {$pass < $clock_balance_passes} {incr pass} {
  set early 0
  dict for {group latency} $latencies {
    if {$latency >= $target - $clock_balance_window} continue
    set buffer [dict get $branches $group]
    set pin [get_pins [$buffer getName]/A]
    lassign [$buffer getLocation] x y
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkdelay_$added -net_name clkdelay_net_$added
    incr added
    incr early
  }
  if {!$early} break
  estimate_parasitics -placement
  set latencies [group_latencies]
}
dict for {group latency} [group_latencies] {
  puts [format "cts: %-9s %6.1f ps" $group $latency]
}
puts "cts: $added delay buffers"
report_stage 4_1_tree
report_clock_skew -setup
report_clock_skew -hold

detailed_placement
estimate_parasitics -placement

# setup and hold at both corners
repair_timing -setup -setup_margin $clock_setup_margin -repair_tns 100 -max_utilization 95
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing -hold -hold_margin $clock_hold_margin -max_utilization 95
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_stage 4_cts
save_stage 4_cts
