name,figure,value
omu,bench_cycles,1893
omu,bench_fill_bus_busy_pct,97
omu,bench_fill_bus_busy_pct_hotspot_east,97.2
omu,bench_fill_bus_busy_pct_hotspot_west,96.8
omu,bench_hits_per_cycle,8
omu,bench_hits_per_cycle_hotspot_east,4.168
omu,bench_hits_per_cycle_hotspot_west,5.395
omu,bench_hits_per_cycle_random,1.613
omu,bench_hotspot_east_end_ns,1469.5
omu,bench_hotspot_east_start_ns,1069.5
omu,bench_hotspot_west_end_ns,749.5
omu,bench_hotspot_west_start_ns,349.5
omu,bench_workload_end_ns,1429.5
omu,bench_workload_start_ns,429.5
omu,cell_area_um2,8042.58
omu,core_area_um2,133638
omu,die_area_um2,137626
omu,excepted_endpoints,828
omu,exceptions,21
omu,hold_slack_ns,0.007016
omu,max_delays_ns,1
omu,period_ns,1
omu,power_mw,84.533
omu,setup_slack_ns,0.042707
omu,synth_cells,32727
omu,timed_endpoints,41416
omu,wire_length_um,1.06969e+06
omu-eco1,bench_cycles,1953
omu-eco1,bench_fill_bus_busy_pct,97
omu-eco1,bench_fill_bus_busy_pct_hotspot_east,95.2
omu-eco1,bench_fill_bus_busy_pct_hotspot_west,94.5
omu-eco1,bench_hits_per_cycle,8
omu-eco1,bench_hits_per_cycle_hotspot_east,3.875
omu-eco1,bench_hits_per_cycle_hotspot_west,3.8
omu-eco1,bench_hits_per_cycle_random,1.609
omu-eco1,bench_hotspot_east_end_ns,1469.5
omu-eco1,bench_hotspot_east_start_ns,1069.5
omu-eco1,bench_hotspot_west_end_ns,749.5
omu-eco1,bench_hotspot_west_start_ns,349.5
omu-eco1,bench_workload_end_ns,1429.5
omu-eco1,bench_workload_start_ns,429.5
omu-eco1,cell_area_um2,7755.32
omu-eco1,core_area_um2,133638
omu-eco1,die_area_um2,137626
omu-eco1,excepted_endpoints,956
omu-eco1,exceptions,21
omu-eco1,hold_slack_ns,0.00986
omu-eco1,max_delays_ns,1
omu-eco1,period_ns,1
omu-eco1,power_mw,90.7033
omu-eco1,setup_slack_ns,0.008969
omu-eco1,synth_cells,35794
omu-eco1,timed_endpoints,41568
omu-eco1,wire_length_um,1.18376e+06
omu_1100,bench_cycles,2003
omu_1100,bench_fill_bus_busy_pct,97
omu_1100,bench_fill_bus_busy_pct_hotspot_east,96.2
omu_1100,bench_fill_bus_busy_pct_hotspot_west,95
omu_1100,bench_hits_per_cycle,8
omu_1100,bench_hits_per_cycle_hotspot_east,3.732
omu_1100,bench_hits_per_cycle_hotspot_west,4.168
omu_1100,bench_hits_per_cycle_random,1.516
omu_1100,bench_hotspot_east_end_ns,1356.4
omu_1100,bench_hotspot_east_start_ns,992.4
omu_1100,bench_hotspot_west_end_ns,701.2
omu_1100,bench_hotspot_west_start_ns,337.2
omu_1100,bench_workload_end_ns,1320
omu_1100,bench_workload_start_ns,410
omu_1100,cell_area_um2,8011.35
omu_1100,core_area_um2,133638
omu_1100,die_area_um2,137626
omu_1100,excepted_endpoints,956
omu_1100,exceptions,21
omu_1100,hold_slack_ns,0.008607
omu_1100,max_delays_ns,0.909
omu_1100,period_ns,0.909
omu_1100,power_mw,95.2678
omu_1100,setup_slack_ns,0.013331
omu_1100,synth_cells,35545
omu_1100,timed_endpoints,41568
omu_1100,wire_length_um,1.18809e+06
omu_tile,bench_cycles,1893
omu_tile,bench_fill_bus_busy_pct,97
omu_tile,bench_fill_bus_busy_pct_hotspot_east,97.2
omu_tile,bench_fill_bus_busy_pct_hotspot_west,96.8
omu_tile,bench_hits_per_cycle,8
omu_tile,bench_hits_per_cycle_hotspot_east,4.168
omu_tile,bench_hits_per_cycle_hotspot_west,5.395
omu_tile,bench_hits_per_cycle_random,1.613
omu_tile,bench_hotspot_east_end_ns,1469.5
omu_tile,bench_hotspot_east_start_ns,1069.5
omu_tile,bench_hotspot_west_end_ns,749.5
omu_tile,bench_hotspot_west_start_ns,349.5
omu_tile,bench_workload_end_ns,1429.5
omu_tile,bench_workload_start_ns,429.5
omu_tile,cell_area_um2,4658.3
omu_tile,core_area_um2,6957.63
omu_tile,die_area_um2,7344.53
omu_tile,excepted_endpoints,0
omu_tile,exceptions,4
omu_tile,hold_slack_ns,0.00952
omu_tile,period_ns,1
omu_tile,power_mw,6.4377
omu_tile,setup_slack_ns,0.06438
omu_tile,synth_cells,21418
omu_tile,timed_endpoints,26140
omu_tile,wire_length_um,171632
omu_tile_1100,bench_cycles,2003
omu_tile_1100,bench_fill_bus_busy_pct,97
omu_tile_1100,bench_fill_bus_busy_pct_hotspot_east,96.2
omu_tile_1100,bench_fill_bus_busy_pct_hotspot_west,95
omu_tile_1100,bench_hits_per_cycle,8
omu_tile_1100,bench_hits_per_cycle_hotspot_east,3.732
omu_tile_1100,bench_hits_per_cycle_hotspot_west,4.168
omu_tile_1100,bench_hits_per_cycle_random,1.516
omu_tile_1100,bench_hotspot_east_end_ns,1356.4
omu_tile_1100,bench_hotspot_east_start_ns,992.4
omu_tile_1100,bench_hotspot_west_end_ns,701.2
omu_tile_1100,bench_hotspot_west_start_ns,337.2
omu_tile_1100,bench_workload_end_ns,1320
omu_tile_1100,bench_workload_start_ns,410
omu_tile_1100,cell_area_um2,4692.06
omu_tile_1100,core_area_um2,6957.63
omu_tile_1100,die_area_um2,7344.53
omu_tile_1100,excepted_endpoints,0
omu_tile_1100,exceptions,4
omu_tile_1100,hold_slack_ns,0.007602
omu_tile_1100,period_ns,0.909
omu_tile_1100,power_mw,7.14839
omu_tile_1100,setup_slack_ns,0.045729
omu_tile_1100,synth_cells,21593
omu_tile_1100,timed_endpoints,26268
omu_tile_1100,wire_length_um,173684
