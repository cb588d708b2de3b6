source [file join [file dirname [info script]] .. lib common.tcl]
source $flow_dir/$block_name/clock.tcl
source $flow_dir/$block_name/clock_groups.tcl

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

# Trunks run from the port along the south band and up both of the directory's channels to a hub
# in each. A single hub in the west channel fed the east half over a net that the global router
# took down the channel, under the directory and up again, 290 um long and 150 ps late.
set band [expr {$south_y / 2}]
set steps [expr {int(ceil(($middle - $band) / $trunk_spacing))}]
foreach {side channel} [list west $west_channel east $east_channel] {
  set trunk [clock_buffer clktrunk_${side}_0 $trunk_buffer $channel $band $root_net]
  for {set step 1} {$step < $steps} {incr step} {
    set trunk [clock_buffer clktrunk_${side}_$step $trunk_buffer $channel [expr {$band + $step * ($middle - $band) / $steps}] $trunk]
  }
  set hub_$side [clock_buffer clkhub_$side $trunk_buffer $channel $middle $trunk]
}

# Branches to the partitions' clock pins, each pipeline pair behind one buffer, with a buffer at
# each trunk spacing along the middle channel. A single net of 71 um from the channel to the pair
# came 43 to 65 ps later on global-route parasitics than on placement, against 3 ps for the
# directory's short branch.
proc branch_chain {name source from_x to_x y} {
  set steps [expr {int(floor(abs($to_x - $from_x) / $::trunk_spacing))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$from_x + ($to_x - $from_x) * $step / ($steps + 1.0)}]
    set source [clock_buffer ${name}_$step $::trunk_buffer $x $y $source]
  }
  return $source
}
set west [clock_buffer clkbranch_west $branch_buffer $west_channel $middle $hub_west]
set east [clock_buffer clkbranch_east $branch_buffer $east_channel $middle $hub_east]
lassign [[[$block findInst u_vpipe0] findITerm clk_core] getAvgXY] found west_pin_x
lassign [[[$block findInst u_vpipe1] findITerm clk_core] getAvgXY] found east_pin_x
set west [branch_chain clkbranch_west $west $west_channel [expr {double($west_pin_x) / $dbu}] $middle]
set east [branch_chain clkbranch_east $east $east_channel [expr {double($east_pin_x) / $dbu}] $middle]
foreach {partition source} [list u_vpipe0 $west u_vpipe2 $west u_dir $hub_west u_vpipe1 $east u_vpipe3 $east] {
  set pin [[$block findInst $partition] findITerm clk_core]
  lassign [$pin getAvgXY] found x y
  set x [expr {$partition eq "u_dir" ? $west_channel : double($x) / $dbu}]
  set y [expr {$partition eq "u_dir" ? double($y) / $dbu : $middle}]
  $pin disconnect
  set net [clock_buffer clkbranch_$partition $branch_buffer $x $y $source]
  $pin connect $net
}

# Top registers hang on local trees, one for each stretch of channel or edge band. A single tree
# over the die spread its lower levels across the partitions, and its delay was then mostly wire,
# which does not scale with the corner as the partitions' trees do.
lassign [box_um u_vpipe1] - - east_right north_top
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set north_band [expr {($north_top + $die_top) / 2}]
set east_band [expr {($east_right + $die_right) / 2}]
set west_band [expr {$north_x / 2}]

proc stretch {x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $::region_spacing)))}]
  set points {}
  for {set i 0} {$i < $count} {incr i} {
    set f [expr {($i + 0.5) / $count}]
    lappend points [list [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]]
  }
  return $points
}
set anchors [concat \
  [stretch $west_channel $band $west_channel $north_band] \
  [stretch $east_channel $band $east_channel $north_band] \
  [stretch $west_band $middle $west_channel $middle] \
  [stretch $east_channel $middle $east_band $middle] \
  [stretch $west_band $north_band $east_band $north_band] \
  [stretch $west_band $band $east_band $band] \
  [stretch $east_band $band $east_band $north_band] \
  [stretch $west_band $band $west_band $north_band]]

# each register goes to its nearest anchor
set members {}
foreach pin $sinks {
  if {[[$pin getInst] getName] in {u_vpipe0 u_vpipe1 u_vpipe2 u_vpipe3 u_dir}} continue
  lassign [$pin getAvgXY] found x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set nearest 0
  set best inf
  set index 0
  foreach anchor $anchors {
    set distance [expr {abs([lindex $anchor 0] - $x) + abs([lindex $anchor 1] - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }
  dict lappend members $nearest $pin
}

# Each region's root sits at its registers' centre and is fed from the nearer hub
# along the channel and then along the band, with a buffer at each spacing outside the partitions.
proc inside_partition {x y} {
  foreach partition {u_vpipe0 u_vpipe1 u_vpipe2 u_vpipe3 u_dir} {
    lassign [box_um $partition] left bottom right top
    if {$x > $left - 1 && $x < $right + 1 && $y > $bottom - 1 && $y < $top + 1} {
      return 1
    }
  }
  return 0
}

# length of a path of straight legs that lies over the partitions, in 1 um steps
proc unbuffered_length {x y corners} {
  set inside 0
  foreach {to_x to_y} $corners {
    set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
    for {set step 0.5} {$step < $length} {set step [expr {$step + 1.0}]} {
      incr inside [inside_partition [expr {$x + $step * ($to_x - $x) / $length}] [expr {$y + $step * ($to_y - $y) / $length}]]
    }
    set x $to_x
    set y $to_y
  }
  return $inside
}

# the regions' feeds have buffers of their own, apart from the partitions' branches
set regions_west [clock_buffer clkregions_west $branch_buffer $west_channel $middle $hub_west]
set regions_east [clock_buffer clkregions_east $branch_buffer $east_channel $middle $hub_east]
set region_nets {}
dict for {index pins} $members {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend xs [expr {double($x) / $dbu}]
    lappend ys [expr {double($y) / $dbu}]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [lindex $anchors $index] anchor_x anchor_y
  if {abs($anchor_x - $west_channel) < 1 || abs($anchor_x - $east_channel) < 1} {
    set x $anchor_x
  } else {
    set y $anchor_y
  }

  if {abs($x - $west_channel) + abs($y - $middle) <= abs($x - $east_channel) + abs($y - $middle)} {
    set source $regions_west
    set channel $west_channel
  } else {
    set source $regions_east
    set channel $east_channel
  }
  # The feed runs along the channel and then along the band, or along the middle channel and then
  # along the band, whichever crosses less of the partitions, where no feed buffer can stand. A
  # region on the east band fed across a pipeline came 140 ps late on global-route parasitics.
  set corners [list $channel $y $x $y]
  if {[unbuffered_length $channel $middle [list $x $middle $x $y]] < [unbuffered_length $channel $middle $corners]} {
    set corners [list $x $middle $x $y]
  }
  set feed 0
  set from_x $channel
  set from_y $middle
  foreach {to_x to_y} $corners {
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set steps [expr {int(floor($length / $trunk_spacing))}]
    for {set step 1} {$step <= $steps} {incr step} {
      set feed_x [expr {$from_x + $step * $trunk_spacing * ($to_x - $from_x) / $length}]
      set feed_y [expr {$from_y + $step * $trunk_spacing * ($to_y - $from_y) / $length}]
      if {[inside_partition $feed_x $feed_y]} continue
      set source [clock_buffer clkfeed_${index}_$feed $trunk_buffer $feed_x $feed_y $source]
      incr feed
    }
    set from_x $to_x
    set from_y $to_y
  }

  set net [clock_buffer clkregion_$index $clock_root_buffer $x $y $source]
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  lappend region_nets [$net getName]
  puts [format "cts: region %2d %4d registers at %6.1f %6.1f, %d feed buffers" $index [llength $pins] $x $y $feed]
}
set fabric [[$block findBTerm clk_fab] getNet]

# The trunk and the regions' roots are legalized and then fixed, since the tree builder otherwise
# moved a root 72 um across the directory.
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^clk(trunk_|hub_|branch_|regions_|feed_|region_)} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

estimate_parasitics -placement
repair_clock_inverters
clock_tree_synthesis -clk_nets [concat $region_nets [list [$fabric getName]]] \
  -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -repair_clock_nets

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

balance_groups $clock_balance_passes $clock_balance_window $clock_delay_buffer placement {} {estimate_parasitics -placement}

# The channels' detours show only once the clock nets are routed, so the groups are balanced again
# on global-route parasitics, with the routing stage's obstructions and adjustments.
set m5 [[ord::get_db_tech] findLayer M5]
set obstructions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $partitions} continue
  set inset [expr {int($partition_m5_inset * $dbu)}]
  set box [$inst getBBox]
  lappend obstructions [odb::dbObstruction_create $block $m5 [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
    [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
}
set_global_routing_layer_adjustment M2-M5 $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# the tree's and the delay buffers are legalized first, or pin access finds some of them off the sites
detailed_placement
pin_access
global_route -congestion_iterations $route_iterations_global
estimate_parasitics -global_routing
balance_groups $clock_balance_passes $clock_balance_window $clock_delay_buffer global \
  {global_route -start_incremental} {global_route -end_incremental; estimate_parasitics -global_routing}
tune_groups $clock_tune_window $clock_tune_fast_guard $clock_tune_passes
trim_leaves $clock_trim_window 3
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# The top's own flops of each core chain are stitched again by clock leaf and then by place,
# between the chain's last lockup latch and its scan_out port, and the fabric chain from its
# scan_in port. The partitions' links and latches stay as they are.
source $flow_dir/lib/scan.tcl
global_route -start_incremental
set in [open $build_dir/reports/scan_chains.txt]
set stitched [split [read -nonewline $in] \n]
close $in
set out [open $build_dir/reports/scan_chains_4_cts.txt w]
# The last flop of a chain can drive a repeated bus, whose first net the placement hook holds by
# dont_touch, and the relink must move the chain's scan_out port off that net (ODB-0375).
set held_nets {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets [$net getName]
  }
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach line $stitched {
    lassign [split $line " "] number name
    if {$number == $chain && $name in $scan_partition_order} {
      puts $out $line
    }
  }
  if {$chain == $scan_chains - 1} {
    set start [port_net "scan_in\[$chain\]"]
  } else {
    set start [[[$block findInst u_core_lockup$chain.u_latch] findITerm Q] getNet]
  }
  relink_by_leaf $start "scan_out\[$chain\]" $sync_first_stage $out $chain
}
close $out
foreach name $held_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
global_route -end_incremental
estimate_parasitics -global_routing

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
