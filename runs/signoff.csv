name,figure,value
kcd,bench_hit_latency_cycles,6
kcd,bench_lookups_per_cycle,4
kcd,bench_window_end_ns,4244.2
kcd,bench_window_start_ns,1966.8
kcd,cell_area_um2,2768.32
kcd,core_area_um2,82390.8
kcd,die_area_um2,83672.9
kcd,excepted_endpoints,1192
kcd,exceptions,10
kcd,hold_slack_ns,0.006361
kcd,max_delays_ns,13.111
kcd,period_ns,1.111
kcd,power_mw,149.071
kcd,setup_slack_ns,-0.009732
kcd,synth_cells,10974
kcd,timed_endpoints,15470
kcd,wire_length_um,612349
kcd_dir,bench_hit_latency_cycles,6
kcd_dir,bench_lookups_per_cycle,4
kcd_dir,bench_window_end_ns,4244.2
kcd_dir,bench_window_start_ns,1966.8
kcd_dir,cell_area_um2,4252.43
kcd_dir,core_area_um2,12843.5
kcd_dir,die_area_um2,13420.1
kcd_dir,excepted_endpoints,0
kcd_dir,exceptions,2
kcd_dir,hold_slack_ns,0.003188
kcd_dir,period_ns,1.111
kcd_dir,power_mw,26.1794
kcd_dir,setup_slack_ns,-0.005754
kcd_dir,synth_cells,29004
kcd_dir,timed_endpoints,17148
kcd_dir,wire_length_um,278006
kcd_vpipe,bench_hit_latency_cycles,6
kcd_vpipe,bench_lookups_per_cycle,4
kcd_vpipe,bench_window_end_ns,4244.2
kcd_vpipe,bench_window_start_ns,1966.8
kcd_vpipe,cell_area_um2,4243.16
kcd_vpipe,core_area_um2,13639.4
kcd_vpipe,die_area_um2,14153.6
kcd_vpipe,excepted_endpoints,0
kcd_vpipe,exceptions,2
kcd_vpipe,hold_slack_ns,0.00408
kcd_vpipe,period_ns,1.111
kcd_vpipe,power_mw,27.2349
kcd_vpipe,setup_slack_ns,0.021493
kcd_vpipe,synth_cells,21853
kcd_vpipe,timed_endpoints,22656
kcd_vpipe,wire_length_um,213716
