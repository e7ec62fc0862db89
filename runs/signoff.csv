name,figure,value
porthole_rx,bench_cycles,690796
porthole_rx,bench_frame_cycles,263
porthole_rx,bench_stream_end_ns,4.90384e+06
porthole_rx,bench_stream_start_ns,4.25936e+06
porthole_rx,cell_area_um2,1.17834e+06
porthole_rx,core_area_um2,3.22057e+06
porthole_rx,die_area_um2,3.30119e+06
porthole_rx,excepted_endpoints,4454
porthole_rx,exceptions,40
porthole_rx,hold_slack_ns,0.012292
porthole_rx,max_delays_ns,7
porthole_rx,period_ns,7.143
porthole_rx,power_mw,93.6538
porthole_rx,setup_slack_ns,0.55255
porthole_rx,synth_cells,105915
porthole_rx,timed_endpoints,44358
porthole_rx,wire_length_um,3.12541e+06
porthole_rx_160,bench_cycles,789353
porthole_rx_160,bench_frame_cycles,263
porthole_rx_160,bench_stream_end_ns,4.90287e+06
porthole_rx_160,bench_stream_start_ns,4.25896e+06
porthole_rx_160,cell_area_um2,1.16792e+06
porthole_rx_160,core_area_um2,3.22057e+06
porthole_rx_160,die_area_um2,3.30119e+06
porthole_rx_160,excepted_endpoints,4472
porthole_rx_160,exceptions,40
porthole_rx_160,hold_slack_ns,0.035561
porthole_rx_160,max_delays_ns,6.1
porthole_rx_160,period_ns,6.25
porthole_rx_160,power_mw,77.8791
porthole_rx_160,setup_slack_ns,0.025119
porthole_rx_160,synth_cells,106107
porthole_rx_160,timed_endpoints,44375
porthole_rx_160,wire_length_um,3.1788e+06
porthole_rx_dual_140,bench_cycles,690796
porthole_rx_dual_140,bench_frame_cycles,263
porthole_rx_dual_140,bench_stream_end_ns,4.90384e+06
porthole_rx_dual_140,bench_stream_start_ns,4.25936e+06
porthole_rx_dual_140,cell_area_um2,1.2376e+06
porthole_rx_dual_140,core_area_um2,3.22057e+06
porthole_rx_dual_140,die_area_um2,3.30119e+06
porthole_rx_dual_140,excepted_endpoints,4456
porthole_rx_dual_140,exceptions,40
porthole_rx_dual_140,hold_slack_ns,0.034883
porthole_rx_dual_140,max_delays_ns,7
porthole_rx_dual_140,period_ns,7.143
porthole_rx_dual_140,power_mw,79.8458
porthole_rx_dual_140,setup_slack_ns,1.14927
porthole_rx_dual_140,synth_cells,47154
porthole_rx_dual_140,timed_endpoints,44465
porthole_rx_dual_140,wire_length_um,3.43524e+06
porthole_rx_dual_160,bench_cycles,789353
porthole_rx_dual_160,bench_frame_cycles,263
porthole_rx_dual_160,bench_stream_end_ns,4.90287e+06
porthole_rx_dual_160,bench_stream_start_ns,4.25896e+06
porthole_rx_dual_160,cell_area_um2,1.2376e+06
porthole_rx_dual_160,core_area_um2,3.22057e+06
porthole_rx_dual_160,die_area_um2,3.30119e+06
porthole_rx_dual_160,excepted_endpoints,4456
porthole_rx_dual_160,exceptions,40
porthole_rx_dual_160,hold_slack_ns,0.034883
porthole_rx_dual_160,max_delays_ns,6.1
porthole_rx_dual_160,period_ns,6.25
porthole_rx_dual_160,power_mw,81.1318
porthole_rx_dual_160,setup_slack_ns,0.25627
porthole_rx_dual_160,synth_cells,47154
porthole_rx_dual_160,timed_endpoints,44465
porthole_rx_dual_160,wire_length_um,3.43524e+06
porthole_rx_eco,bench_cycles,690796
porthole_rx_eco,bench_frame_cycles,263
porthole_rx_eco,bench_stream_end_ns,4.90384e+06
porthole_rx_eco,bench_stream_start_ns,4.25936e+06
porthole_rx_eco,cell_area_um2,1.12041e+06
porthole_rx_eco,core_area_um2,3.22057e+06
porthole_rx_eco,die_area_um2,3.30119e+06
porthole_rx_eco,excepted_endpoints,4454
porthole_rx_eco,exceptions,40
porthole_rx_eco,hold_slack_ns,0.021006
porthole_rx_eco,max_delays_ns,7
porthole_rx_eco,period_ns,7.143
porthole_rx_eco,power_mw,75.5048
porthole_rx_eco,setup_slack_ns,0.639978
porthole_rx_eco,synth_cells,105915
porthole_rx_eco,timed_endpoints,44358
porthole_rx_eco,wire_length_um,3.15929e+06
porthole_rx_metal,bench_cycles,690796
porthole_rx_metal,bench_frame_cycles,263
porthole_rx_metal,bench_stream_end_ns,4.90384e+06
porthole_rx_metal,bench_stream_start_ns,4.25936e+06
porthole_rx_metal,cell_area_um2,1.12041e+06
porthole_rx_metal,core_area_um2,3.22057e+06
porthole_rx_metal,die_area_um2,3.30119e+06
porthole_rx_metal,excepted_endpoints,4454
porthole_rx_metal,exceptions,40
porthole_rx_metal,hold_slack_ns,0.020939
porthole_rx_metal,max_delays_ns,7
porthole_rx_metal,period_ns,7.143
porthole_rx_metal,power_mw,75.5038
porthole_rx_metal,setup_slack_ns,0.637842
porthole_rx_metal,synth_cells,106107
porthole_rx_metal,timed_endpoints,44358
porthole_rx_metal,wire_length_um,3.16012e+06
