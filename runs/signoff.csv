name,figure,value
rip_tile,bench_event_latency_cycles,8
rip_tile,bench_port_gbps,140.8
rip_tile,bench_shift_start_ns,1585.67
rip_tile,cell_area_um2,3374.41
rip_tile,core_area_um2,5230.14
rip_tile,die_area_um2,5388.77
rip_tile,excepted_endpoints,0
rip_tile,exceptions,2
rip_tile,hold_slack_ns,0.003224
rip_tile,period_ns,0.909
rip_tile,power_mw,4.56047
rip_tile,setup_slack_ns,0.001606
rip_tile,synth_cells,19723
rip_tile,timed_endpoints,29871
rip_tile,wire_length_um,149154
rip_tile_change1,bench_event_latency_cycles,8
rip_tile_change1,bench_port_gbps,140.8
rip_tile_change1,bench_shift_start_ns,1585.67
rip_tile_change1,cell_area_um2,3309.62
rip_tile_change1,core_area_um2,5230.14
rip_tile_change1,die_area_um2,5388.77
rip_tile_change1,excepted_endpoints,0
rip_tile_change1,exceptions,2
rip_tile_change1,hold_slack_ns,0.004048
rip_tile_change1,period_ns,0.909
rip_tile_change1,power_mw,4.67664
rip_tile_change1,setup_slack_ns,0.006924
rip_tile_change1,synth_cells,19365
rip_tile_change1,timed_endpoints,25836
rip_tile_change1,wire_length_um,148483
rip_tile_change1_shift,bench_event_latency_cycles,8
rip_tile_change1_shift,bench_port_gbps,140.8
rip_tile_change1_shift,bench_shift_start_ns,1585.67
rip_tile_change1_shift,cell_area_um2,3309.62
rip_tile_change1_shift,core_area_um2,5230.14
rip_tile_change1_shift,die_area_um2,5388.77
rip_tile_change1_shift,excepted_endpoints,0
rip_tile_change1_shift,exceptions,2
rip_tile_change1_shift,hold_slack_ns,0.004048
rip_tile_change1_shift,period_ns,0.909
rip_tile_change1_shift,power_mw,7.05587
rip_tile_change1_shift,setup_slack_ns,0.006924
rip_tile_change1_shift,synth_cells,19365
rip_tile_change1_shift,timed_endpoints,25836
rip_tile_change1_shift,wire_length_um,148483
rip_tile_shift,bench_event_latency_cycles,8
rip_tile_shift,bench_port_gbps,140.8
rip_tile_shift,bench_shift_start_ns,1585.67
rip_tile_shift,cell_area_um2,3374.41
rip_tile_shift,core_area_um2,5230.14
rip_tile_shift,die_area_um2,5388.77
rip_tile_shift,excepted_endpoints,0
rip_tile_shift,exceptions,2
rip_tile_shift,hold_slack_ns,0.003224
rip_tile_shift,period_ns,0.909
rip_tile_shift,power_mw,6.99991
rip_tile_shift,setup_slack_ns,0.001606
rip_tile_shift,synth_cells,19723
rip_tile_shift,timed_endpoints,29871
rip_tile_shift,wire_length_um,149154
rip_top,bench_event_latency_cycles,8
rip_top,bench_port_gbps,140.8
rip_top,bench_shift_start_ns,1585.67
rip_top,cell_area_um2,3248.23
rip_top,core_area_um2,56813
rip_top,die_area_um2,57239
rip_top,excepted_endpoints,530
rip_top,exceptions,52
rip_top,hold_slack_ns,0.005229
rip_top,max_delays_ns,0.909
rip_top,multicycles,5
rip_top,period_ns,0.909
rip_top,power_mw,42.9106
rip_top,setup_slack_ns,0.006037
rip_top,synth_cells,20998
rip_top,timed_endpoints,43244
rip_top,wire_length_um,308135
rip_top_change1,bench_event_latency_cycles,8
rip_top_change1,bench_port_gbps,140.8
rip_top_change1,bench_shift_start_ns,1585.67
rip_top_change1,cell_area_um2,3209.34
rip_top_change1,core_area_um2,56813
rip_top_change1,die_area_um2,57239
rip_top_change1,excepted_endpoints,514
rip_top_change1,exceptions,52
rip_top_change1,hold_slack_ns,0.00092
rip_top_change1,max_delays_ns,0.909
rip_top_change1,multicycles,5
rip_top_change1,period_ns,0.909
rip_top_change1,power_mw,43.7633
rip_top_change1,setup_slack_ns,0.003809
rip_top_change1,synth_cells,20748
rip_top_change1,timed_endpoints,41453
rip_top_change1,wire_length_um,308506
rip_top_change1_shift,bench_event_latency_cycles,8
rip_top_change1_shift,bench_port_gbps,140.8
rip_top_change1_shift,bench_shift_start_ns,1585.67
rip_top_change1_shift,cell_area_um2,3209.34
rip_top_change1_shift,core_area_um2,56813
rip_top_change1_shift,die_area_um2,57239
rip_top_change1_shift,excepted_endpoints,514
rip_top_change1_shift,exceptions,52
rip_top_change1_shift,hold_slack_ns,0.00092
rip_top_change1_shift,max_delays_ns,0.909
rip_top_change1_shift,multicycles,5
rip_top_change1_shift,period_ns,0.909
rip_top_change1_shift,power_mw,61.8745
rip_top_change1_shift,setup_slack_ns,0.003809
rip_top_change1_shift,synth_cells,20748
rip_top_change1_shift,timed_endpoints,41453
rip_top_change1_shift,wire_length_um,308506
rip_top_shift,bench_event_latency_cycles,8
rip_top_shift,bench_port_gbps,140.8
rip_top_shift,bench_shift_start_ns,1585.67
rip_top_shift,cell_area_um2,3248.23
rip_top_shift,core_area_um2,56813
rip_top_shift,die_area_um2,57239
rip_top_shift,excepted_endpoints,530
rip_top_shift,exceptions,52
rip_top_shift,hold_slack_ns,0.005229
rip_top_shift,max_delays_ns,0.909
rip_top_shift,multicycles,5
rip_top_shift,period_ns,0.909
rip_top_shift,power_mw,61.4478
rip_top_shift,setup_slack_ns,0.006037
rip_top_shift,synth_cells,20998
rip_top_shift,timed_endpoints,43244
rip_top_shift,wire_length_um,308135
