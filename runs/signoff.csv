name,figure,value
puppi_tile,bench_cycles,2494
puppi_tile,bench_latency_cycles,28
puppi_tile,bench_region_cycles,24
puppi_tile,bench_traffic_end_ns,58981.9
puppi_tile,bench_traffic_start_ns,56629.5
puppi_tile,cell_area_um2,2970.35
puppi_tile,core_area_um2,5329.98
puppi_tile,die_area_um2,5668.7
puppi_tile,excepted_endpoints,0
puppi_tile,exceptions,4
puppi_tile,hold_slack_ns,0.005773
puppi_tile,period_ns,0.943
puppi_tile,power_mw,5.46153
puppi_tile,setup_slack_ns,0.038089
puppi_tile,synth_cells,21878
puppi_tile,timed_endpoints,11192
puppi_tile,wire_length_um,102757
puppi_top,bench_cycles,2494
puppi_top,bench_latency_cycles,28
puppi_top,bench_region_cycles,24
puppi_top,bench_traffic_end_ns,58981.9
puppi_top,bench_traffic_start_ns,56629.5
puppi_top,cell_area_um2,5364.38
puppi_top,core_area_um2,81731.9
puppi_top,die_area_um2,84576.3
puppi_top,excepted_endpoints,424
puppi_top,exceptions,16
puppi_top,hold_slack_ns,0.009071
puppi_top,max_delays_ns,0.943
puppi_top,period_ns,0.943
puppi_top,power_mw,120.336
puppi_top,setup_slack_ns,0.006078
puppi_top,synth_cells,27275
puppi_top,timed_endpoints,36248
puppi_top,wire_length_um,509332
puppi_top_eco,bench_cycles,2494
puppi_top_eco,bench_latency_cycles,28
puppi_top_eco,bench_region_cycles,24
puppi_top_eco,bench_traffic_end_ns,58981.9
puppi_top_eco,bench_traffic_start_ns,56629.5
puppi_top_eco,cell_area_um2,5448.15
puppi_top_eco,core_area_um2,81731.9
puppi_top_eco,die_area_um2,84576.3
puppi_top_eco,excepted_endpoints,670
puppi_top_eco,exceptions,18
puppi_top_eco,hold_slack_ns,0.007183
puppi_top_eco,max_delays_ns,0.943
puppi_top_eco,multicycles,3
puppi_top_eco,period_ns,0.943
puppi_top_eco,power_mw,120.426
puppi_top_eco,setup_slack_ns,0.022015
puppi_top_eco,synth_cells,27608
puppi_top_eco,timed_endpoints,36567
puppi_top_eco,wire_length_um,521631
