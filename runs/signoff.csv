name,figure,value
rip_tile,bench_event_latency_cycles,8
rip_tile,bench_port_gbps,140.8
rip_tile,bench_shift_start_ns,1585.68
rip_tile,cell_area_um2,3250.63
rip_tile,core_area_um2,5230.14
rip_tile,die_area_um2,5388.77
rip_tile,excepted_endpoints,0
rip_tile,exceptions,2
rip_tile,hold_slack_ns,0.000699
rip_tile,period_ns,0.909
rip_tile,power_mw,4.44532
rip_tile,setup_slack_ns,-0.004684
rip_tile,synth_cells,19365
rip_tile,timed_endpoints,25830
rip_tile,wire_length_um,145605
rip_tile_eco,bench_event_latency_cycles,8
rip_tile_eco,bench_port_gbps,140.8
rip_tile_eco,bench_shift_start_ns,1585.67
rip_tile_eco,cell_area_um2,3250.63
rip_tile_eco,core_area_um2,5230.14
rip_tile_eco,die_area_um2,5388.77
rip_tile_eco,excepted_endpoints,0
rip_tile_eco,exceptions,2
rip_tile_eco,hold_slack_ns,0.000699
rip_tile_eco,period_ns,0.909
rip_tile_eco,power_mw,4.44805
rip_tile_eco,setup_slack_ns,0.006989
rip_tile_eco,synth_cells,19365
rip_tile_eco,timed_endpoints,25830
rip_tile_eco,wire_length_um,145605
rip_top,bench_event_latency_cycles,8
rip_top,bench_port_gbps,140.8
rip_top,bench_shift_start_ns,1585.67
rip_top,cell_area_um2,3180.7
rip_top,core_area_um2,56813
rip_top,die_area_um2,57239
rip_top,excepted_endpoints,462
rip_top,exceptions,52
rip_top,hold_slack_ns,-0.493228
rip_top,max_delays_ns,0.909
rip_top,multicycles,5
rip_top,period_ns,0.909
rip_top,power_mw,42.21
rip_top,setup_slack_ns,-0.080003
rip_top,synth_cells,20852
rip_top,timed_endpoints,41453
rip_top,wire_length_um,334086
rip_top_eco,bench_event_latency_cycles,8
rip_top_eco,bench_port_gbps,140.8
rip_top_eco,bench_shift_start_ns,1585.67
rip_top_eco,cell_area_um2,3268.87
rip_top_eco,core_area_um2,56813
rip_top_eco,die_area_um2,57239
rip_top_eco,excepted_endpoints,462
rip_top_eco,exceptions,52
rip_top_eco,hold_slack_ns,0.002841
rip_top_eco,max_delays_ns,0.909
rip_top_eco,multicycles,5
rip_top_eco,period_ns,0.909
rip_top_eco,power_mw,42.1682
rip_top_eco,setup_slack_ns,-0.03297
rip_top_eco,synth_cells,20852
rip_top_eco,timed_endpoints,41453
rip_top_eco,wire_length_um,292589
