name,figure,value
rip_tile,bench_event_latency_cycles,8
rip_tile,bench_port_gbps,140.8
rip_tile,bench_shift_start_ns,1585.67
rip_tile,cell_area_um2,3277.77
rip_tile,core_area_um2,5230.14
rip_tile,die_area_um2,5388.77
rip_tile,excepted_endpoints,0
rip_tile,exceptions,2
rip_tile,hold_slack_ns,0.000614
rip_tile,period_ns,0.909
rip_tile,power_mw,4.58929
rip_tile,setup_slack_ns,0.0069
rip_tile,synth_cells,19365
rip_tile,timed_endpoints,25830
rip_tile,wire_length_um,146958
rip_tile_shift,bench_event_latency_cycles,8
rip_tile_shift,bench_port_gbps,140.8
rip_tile_shift,bench_shift_start_ns,1585.67
rip_tile_shift,cell_area_um2,3277.77
rip_tile_shift,core_area_um2,5230.14
rip_tile_shift,die_area_um2,5388.77
rip_tile_shift,excepted_endpoints,0
rip_tile_shift,exceptions,2
rip_tile_shift,hold_slack_ns,0.000614
rip_tile_shift,period_ns,0.909
rip_tile_shift,power_mw,6.96206
rip_tile_shift,setup_slack_ns,0.0069
rip_tile_shift,synth_cells,19365
rip_tile_shift,timed_endpoints,25830
rip_tile_shift,wire_length_um,146958
rip_top,bench_event_latency_cycles,8
rip_top,bench_port_gbps,140.8
rip_top,bench_shift_start_ns,1585.67
rip_top,cell_area_um2,3237.12
rip_top,core_area_um2,56813
rip_top,die_area_um2,57239
rip_top,excepted_endpoints,486
rip_top,exceptions,52
rip_top,hold_slack_ns,-0.001353
rip_top,max_delays_ns,0.909
rip_top,multicycles,5
rip_top,period_ns,0.909
rip_top,power_mw,43.0974
rip_top,setup_slack_ns,0.002613
rip_top,synth_cells,20852
rip_top,timed_endpoints,41453
rip_top,wire_length_um,290751
rip_top_shift,bench_event_latency_cycles,8
rip_top_shift,bench_port_gbps,140.8
rip_top_shift,bench_shift_start_ns,1585.67
rip_top_shift,cell_area_um2,3237.12
rip_top_shift,core_area_um2,56813
rip_top_shift,die_area_um2,57239
rip_top_shift,excepted_endpoints,486
rip_top_shift,exceptions,52
rip_top_shift,hold_slack_ns,-0.001353
rip_top_shift,max_delays_ns,0.909
rip_top_shift,multicycles,5
rip_top_shift,period_ns,0.909
rip_top_shift,power_mw,61.1202
rip_top_shift,setup_slack_ns,0.002613
rip_top_shift,synth_cells,20852
rip_top_shift,timed_endpoints,41453
rip_top_shift,wire_length_um,290751
