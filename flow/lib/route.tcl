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

  # partitions route on m2 to m5 only, signal and clock
  set_global_routing_layer_adjustment M2-M5 $route_adjustment
  pin_access
  global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/5_1_grt_congestion.rpt -verbose
  estimate_parasitics -global_routing

  # repair on global-route parasitics
  repair_design -max_utilization 80
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_grt_congestion_design.rpt
  estimate_parasitics -global_routing

  repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -max_utilization 80
  unset_dont_use [get_lib_cells */HB*xp67*]
  repair_timing -hold -hold_margin $route_hold_margin -max_utilization 80
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_grt_congestion_timing.rpt
  check_placement -verbose

  estimate_parasitics -global_routing
  report_clock_skew
  report_stage 5_1_grt
  save_stage 5_1_grt
} else {
  read_libraries
  read_db $build_dir/5_1_grt.odb
  set_parasitics
  if {![grt::have_routes]} {
    error "route: $build_dir/5_1_grt.odb has no global routes"
  }

  detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -drc_report_iter_step 10 \
    -droute_end_iter $route_iterations -verbose 1
  if {![design_is_routed]} {
    error "route: unrouted nets are left"
  }
  save_stage 5_route
}
