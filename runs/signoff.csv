name,figure,value
sunchales_xip,bench_cycles,22389
sunchales_xip,bench_fill_stream_cycles,8
sunchales_xip,bench_forward_cycles,5
sunchales_xip,bench_hit_latency_cycles,4
sunchales_xip,bench_read_hits_per_kcycle,750
sunchales_xip,bench_read_write_same_cycle,751
sunchales_xip,bench_write_accept_cycles,1
sunchales_xip,bench_writes_per_kcycle,1000
sunchales_xip,cell_area_um2,631708
sunchales_xip,core_area_um2,5.60305e+06
sunchales_xip,die_area_um2,5.73088e+06
sunchales_xip,excepted_endpoints,7840
sunchales_xip,exceptions,24
sunchales_xip,hold_slack_ns,0.173718
sunchales_xip,max_delays_ns,39
sunchales_xip,period_ns,10
sunchales_xip,power_mw,198.837
sunchales_xip,setup_slack_ns,0.132053
sunchales_xip,synth_cells,65235
sunchales_xip,timed_endpoints,44962
sunchales_xip,wire_length_um,4.50713e+06
