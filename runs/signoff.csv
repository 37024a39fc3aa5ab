name,figure,value
ddp_tap,bench_latency_cycles,336
ddp_tap,bench_line_cycles,320
ddp_tap,cell_area_um2,171631
ddp_tap,core_area_um2,1.05007e+06
ddp_tap,die_area_um2,1.06669e+06
ddp_tap,excepted_endpoints,47
ddp_tap,exceptions,6
ddp_tap,hold_slack_ns,0.046228
ddp_tap,max_delays_ns,48
ddp_tap,period_ns,8
ddp_tap,power_mw,38.9378
ddp_tap,setup_slack_ns,1.4223
ddp_tap,synth_cells,7500
ddp_tap,timed_endpoints,6132
ddp_tap,wire_length_um,512471
