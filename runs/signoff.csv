name,figure,value
rip_tile,bench_event_latency_cycles,8
rip_tile,bench_port_gbps,140.8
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
