# The repairs after the first global route are routed incrementally among the routes already made.
# M6 over the directory, which every bus between the two halves crosses, was then 85 to 95% used
# in the middle of the die, and a repaired net that crossed it went round: 666 um for a span of
# 112 um, slew 1.67 ns, setup -483.2 ps at SS. Once the repairs are done the whole top is routed
# again with the top's options, which spreads the crossings anew: in a trial on that database
# setup was met at both corners (0.0 ps, the same net 190 um) with 88 nets over the slew limit.
# Those are buffered, and the incremental route of the 121 buffered nets in the run of commit
# 3295b78 took setup from -111.2 to -402.1 ps (the fill returns around the directory again). The
# top is therefore routed in full once more after that repair, with nothing routed incrementally
# after it: in a trial on that run's database this took setup from -402.1 to -2.0 ps at SS and met
# it at FF, with 27 pins left over the slew limit for the repair on extracted wires.
pin_access
global_route -congestion_iterations $route_iterations_global -verbose \
  -congestion_report_file $build_dir/reports/5_1_grt_congestion_rerouted.rpt
estimate_parasitics -global_routing
report_stage 5_1_grt_rerouted
repair_design -slew_margin 10 -max_utilization $repair_utilization
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_grt_congestion_rerouted_design.rpt
estimate_parasitics -global_routing
report_stage 5_1_grt_rerouted_design
pin_access
global_route -congestion_iterations $route_iterations_global -verbose \
  -congestion_report_file $build_dir/reports/5_1_grt_congestion_final.rpt
