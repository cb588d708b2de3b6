name,figure,value
kcd,bench_hit_latency_cycles,6
kcd,bench_lookups_per_cycle,4
kcd,bench_window_end_ns,4244.2
kcd,bench_window_start_ns,1966.8
kcd,cell_area_um2,2044.66
kcd,core_area_um2,81129.2
kcd,die_area_um2,82399.2
kcd,excepted_endpoints,1360
kcd,exceptions,10
kcd,hold_slack_ns,0.004368
kcd,max_delays_ns,13.111
kcd,period_ns,1.111
kcd,power_mw,147.045
kcd,setup_slack_ns,0
kcd,synth_cells,6261
kcd,timed_endpoints,12808
kcd,wire_length_um,463820
kcd_dir,bench_hit_latency_cycles,6
kcd_dir,bench_lookups_per_cycle,4
kcd_dir,bench_window_end_ns,4244.2
kcd_dir,bench_window_start_ns,1966.8
kcd_dir,cell_area_um2,2843.35
kcd_dir,core_area_um2,10562
kcd_dir,die_area_um2,11063.1
kcd_dir,excepted_endpoints,0
kcd_dir,exceptions,2
kcd_dir,hold_slack_ns,0.005368
kcd_dir,period_ns,1.111
kcd_dir,power_mw,24.9309
kcd_dir,setup_slack_ns,0.01928
kcd_dir,synth_cells,21846
kcd_dir,timed_endpoints,12733
kcd_dir,wire_length_um,176921
kcd_eco,bench_hit_latency_cycles,6
kcd_eco,bench_lookups_per_cycle,4
kcd_eco,bench_window_end_ns,4244.2
kcd_eco,bench_window_start_ns,1966.8
kcd_eco,cell_area_um2,2044.66
kcd_eco,core_area_um2,81129.2
kcd_eco,die_area_um2,82399.2
kcd_eco,excepted_endpoints,1360
kcd_eco,exceptions,10
kcd_eco,hold_slack_ns,0.004368
kcd_eco,max_delays_ns,13.111
kcd_eco,period_ns,1.111
kcd_eco,power_mw,147.044
kcd_eco,setup_slack_ns,0
kcd_eco,synth_cells,6261
kcd_eco,timed_endpoints,12808
kcd_eco,wire_length_um,463820
kcd_vpipe,bench_hit_latency_cycles,6
kcd_vpipe,bench_lookups_per_cycle,4
kcd_vpipe,bench_window_end_ns,4244.2
kcd_vpipe,bench_window_start_ns,1966.8
kcd_vpipe,cell_area_um2,4056.13
kcd_vpipe,core_area_um2,13376.3
kcd_vpipe,die_area_um2,13884.8
kcd_vpipe,excepted_endpoints,0
kcd_vpipe,exceptions,2
kcd_vpipe,hold_slack_ns,0.006767
kcd_vpipe,period_ns,1.111
kcd_vpipe,power_mw,27.4815
kcd_vpipe,setup_slack_ns,0.004854
kcd_vpipe,synth_cells,22494
kcd_vpipe,timed_endpoints,28256
kcd_vpipe,wire_length_um,221261
kcd_vpipe_eco,bench_hit_latency_cycles,6
kcd_vpipe_eco,bench_lookups_per_cycle,4
kcd_vpipe_eco,bench_window_end_ns,4244.2
kcd_vpipe_eco,bench_window_start_ns,1966.8
kcd_vpipe_eco,cell_area_um2,4056.05
kcd_vpipe_eco,core_area_um2,13376.3
kcd_vpipe_eco,die_area_um2,13884.8
kcd_vpipe_eco,eco_cells,31
kcd_vpipe_eco,excepted_endpoints,0
kcd_vpipe_eco,exceptions,2
kcd_vpipe_eco,hold_slack_ns,0.006772
kcd_vpipe_eco,period_ns,1.111
kcd_vpipe_eco,power_mw,27.4814
kcd_vpipe_eco,setup_slack_ns,0.004883
kcd_vpipe_eco,synth_cells,22554
kcd_vpipe_eco,timed_endpoints,28256
kcd_vpipe_eco,wire_length_um,221418
