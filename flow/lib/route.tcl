source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$block_name/clock.tcl
set step $::env(ROUTE_STEP)

if {$step eq "global"} {
  read_libraries
  read_db $build_dir/4_cts.odb
  set ::clock_tree_built 1
  read_constraints
  set_parasitics
  set_repair_cells

  # M5 over a partition is its own, apart from a band along its edges for the pins
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set m5 [[ord::get_db_tech] findLayer M5]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $partitions} continue
    set inset [expr {int($partition_m5_inset * $dbu)}]
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m5 [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
  }

  set_global_routing_layer_adjustment M2-M5 $route_adjustment
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  run_hook pre_global_route
  pin_access
  global_route -congestion_iterations $route_iterations_global -congestion_report_file $build_dir/reports/5_1_grt_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_stage 5_1_grt_routed

  # repair on global-route parasitics
  repair_design -max_utilization $repair_utilization
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_grt_congestion_design.rpt
  estimate_parasitics -global_routing

  repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -max_utilization $repair_utilization
  unset_dont_use [get_lib_cells */HB*xp67*]
  repair_timing -hold -hold_margin $route_hold_margin -max_utilization $repair_utilization

  # hold delay cells are weak and some drove 370 ps edges at the slow corner
  repair_design -slew_margin 10 -max_utilization $repair_utilization
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_grt_congestion_timing.rpt
  check_placement -verbose
  run_hook post_global_route

  estimate_parasitics -global_routing
  report_clock_skew
  report_stage 5_1_grt
  save_stage 5_1_grt
} elseif {$step eq "detail"} {
  read_libraries
  read_db $build_dir/5_1_grt.odb
  set_parasitics
  if {![grt::have_routes]} {
    error "route: $build_dir/5_1_grt.odb has no global routes"
  }

  detailed_route -output_drc $build_dir/reports/5_2_droute_drc.rpt -drc_report_iter_step 10 \
    -droute_end_iter $route_iterations -verbose 1
  if {![design_is_routed]} {
    error "route: unrouted nets are left"
  }
  save_stage 5_2_droute
} else {
  read_libraries
  read_db $build_dir/5_2_droute.odb
  set_parasitics
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_2_droute.spef
  }
  set ::clock_tree_built 1
  read_constraints
  set_repair_cells
  report_stage 5_2_droute

  # Extracted slack differed from the global-route estimate by up to 20 ps on port paths,
  # so the last slew, setup and hold misses are mended here and only the touched nets routed again.
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route -start_incremental

  # a few pins of the routed partitions were over the 0.32 ns slew limit on extracted wires
  repair_design -slew_margin 5 -max_utilization [expr {max(85, $repair_utilization)}]
  repair_timing -setup -setup_margin $eco_margin -max_utilization [expr {max(85, $repair_utilization)}]
  unset_dont_use [get_lib_cells */HB*xp67*]
  repair_timing -hold -hold_margin $eco_margin -max_utilization [expr {max(85, $repair_utilization)}]
  run_hook extracted_repair

  # only new and resized cells are legalized
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "route: [dict size $touched] nets routed again"
  global_route -end_incremental

  # The detailed router visits the whole block again however few nets changed, which took 20 minutes
  # on a pipeline with none, so it runs only after a repair.
  if {[dict size $touched]} {
    source $flow_dir/lib/edit_route.tcl
    route_edited $build_dir/reports/5_route_drc.rpt route
    set in [open $build_dir/reports/5_route_drc.rpt]
    puts "route: [regexp -all {violation type:} [read $in]] detailed-route markers"
    close $in
  }
  if {![design_is_routed]} {
    error "route: unrouted nets are left after the repair"
  }
  save_stage 5_route
}
