name,figure,value
bsync,bench_cycles,14544
bsync,bench_detect_latency_cycles,9
bsync,bench_handoff_latency_cycles,5
bsync,bench_handoff_samples_per_cycle,25
bsync,bench_lock_latency_cycles,705
bsync,cell_area_um2,10154.5
bsync,core_area_um2,39424.3
bsync,die_area_um2,41262.6
bsync,excepted_endpoints,618
bsync,exceptions,24
bsync,hold_slack_ns,0.002186
bsync,max_delays_ns,7.5
bsync,period_ns,1
bsync,power_mw,73.5222
bsync,setup_slack_ns,0.015153
bsync,synth_cells,51030
bsync,timed_endpoints,72972
bsync,wire_length_um,400680
