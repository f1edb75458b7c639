name,figure,value
sunchales_xip,bench_cycles,22525
sunchales_xip,bench_fill_stream_cycles,8
sunchales_xip,bench_forward_cycles,5
sunchales_xip,bench_hit_latency_cycles,4
sunchales_xip,bench_read_hits_per_kcycle,750
sunchales_xip,bench_read_write_same_cycle,751
sunchales_xip,bench_write_accept_cycles,1
sunchales_xip,bench_writes_per_kcycle,1000
sunchales_xip,cell_area_um2,643096
sunchales_xip,core_area_um2,4.26077e+06
sunchales_xip,die_area_um2,4.37075e+06
sunchales_xip,excepted_endpoints,7912
sunchales_xip,exceptions,24
sunchales_xip,hold_slack_ns,0.181883
sunchales_xip,max_delays_ns,52.5
sunchales_xip,period_ns,10
sunchales_xip,power_mw,106.135
sunchales_xip,setup_slack_ns,0.185064
sunchales_xip,synth_cells,65212
sunchales_xip,timed_endpoints,47821
sunchales_xip,wire_length_um,3.94794e+06
sunchales_xip_eco1,bench_cycles,22489
sunchales_xip_eco1,bench_fill_stream_cycles,8
sunchales_xip_eco1,bench_forward_cycles,5
sunchales_xip_eco1,bench_hit_latency_cycles,4
sunchales_xip_eco1,bench_read_hits_per_kcycle,750
sunchales_xip_eco1,bench_read_write_same_cycle,751
sunchales_xip_eco1,bench_write_accept_cycles,1
sunchales_xip_eco1,bench_writes_per_kcycle,1000
sunchales_xip_eco1,cell_area_um2,609678
sunchales_xip_eco1,core_area_um2,4.26077e+06
sunchales_xip_eco1,die_area_um2,4.37075e+06
sunchales_xip_eco1,excepted_endpoints,7880
sunchales_xip_eco1,exceptions,24
sunchales_xip_eco1,hold_slack_ns,0.175821
sunchales_xip_eco1,max_delays_ns,52.5
sunchales_xip_eco1,period_ns,10
sunchales_xip_eco1,power_mw,194.648
sunchales_xip_eco1,setup_slack_ns,0.253372
sunchales_xip_eco1,synth_cells,65423
sunchales_xip_eco1,timed_endpoints,45134
sunchales_xip_eco1,wire_length_um,3.69703e+06
