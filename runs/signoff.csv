name,figure,value
ddp_tap,bench_latency_cycles,336
ddp_tap,bench_line_cycles,320
ddp_tap,cell_area_um2,186145
ddp_tap,core_area_um2,1.05007e+06
ddp_tap,die_area_um2,1.06669e+06
ddp_tap,excepted_endpoints,47
ddp_tap,exceptions,6
ddp_tap,hold_slack_ns,0.135653
ddp_tap,max_delays_ns,48
ddp_tap,period_ns,8
ddp_tap,power_mw,39.053
ddp_tap,setup_slack_ns,1.25559
ddp_tap,synth_cells,7739
ddp_tap,timed_endpoints,6420
ddp_tap,wire_length_um,535690
ddp_tap_3_0,bench_latency_cycles,336
ddp_tap_3_0,bench_line_cycles,320
ddp_tap_3_0,cell_area_um2,179793
ddp_tap_3_0,core_area_um2,1.05007e+06
ddp_tap_3_0,die_area_um2,1.06669e+06
ddp_tap_3_0,excepted_endpoints,47
ddp_tap_3_0,exceptions,6
ddp_tap_3_0,hold_slack_ns,0.107939
ddp_tap_3_0,max_delays_ns,46.667
ddp_tap_3_0,period_ns,6.667
ddp_tap_3_0,power_mw,46.8112
ddp_tap_3_0,setup_slack_ns,0.327612
ddp_tap_3_0,synth_cells,7485
ddp_tap_3_0,timed_endpoints,6132
ddp_tap_3_0,wire_length_um,526496
ddp_tap_3_1,bench_latency_cycles,336
ddp_tap_3_1,bench_line_cycles,320
ddp_tap_3_1,cell_area_um2,188494
ddp_tap_3_1,core_area_um2,1.05007e+06
ddp_tap_3_1,die_area_um2,1.06669e+06
ddp_tap_3_1,excepted_endpoints,47
ddp_tap_3_1,exceptions,6
ddp_tap_3_1,hold_slack_ns,0.12023
ddp_tap_3_1,max_delays_ns,46.667
ddp_tap_3_1,period_ns,6.667
ddp_tap_3_1,power_mw,37.2666
ddp_tap_3_1,setup_slack_ns,0.209321
ddp_tap_3_1,synth_cells,7754
ddp_tap_3_1,timed_endpoints,6444
ddp_tap_3_1,wire_length_um,545769
ddp_tap_sp,bench_latency_cycles,593
ddp_tap_sp,bench_line_cycles,576
ddp_tap_sp,cell_area_um2,181164
ddp_tap_sp,core_area_um2,668556
ddp_tap_sp,die_area_um2,681714
ddp_tap_sp,excepted_endpoints,47
ddp_tap_sp,exceptions,6
ddp_tap_sp,hold_slack_ns,0.152308
ddp_tap_sp,max_delays_ns,48
ddp_tap_sp,period_ns,8
ddp_tap_sp,power_mw,14.5986
ddp_tap_sp,setup_slack_ns,1.29395
ddp_tap_sp,synth_cells,7804
ddp_tap_sp,timed_endpoints,6408
ddp_tap_sp,wire_length_um,459484
ostia_ddp,bench_latency_cycles,336
ostia_ddp,bench_line_cycles,320
ostia_ddp,cell_area_um2,260976
ostia_ddp,core_area_um2,6.06452e+06
ostia_ddp,die_area_um2,6.17944e+06
ostia_ddp,excepted_endpoints,1279
ostia_ddp,exceptions,10
ostia_ddp,hold_slack_ns,0.084896
ostia_ddp,max_delays_ns,48
ostia_ddp,period_ns,8
ostia_ddp,power_mw,174.394
ostia_ddp,setup_slack_ns,0.379952
ostia_ddp,synth_cells,8304
ostia_ddp,timed_endpoints,11715
ostia_ddp,wire_length_um,986580
ostia_ddp_1_2,bench_latency_cycles,336
ostia_ddp_1_2,bench_line_cycles,320
ostia_ddp_1_2,cell_area_um2,260976
ostia_ddp_1_2,core_area_um2,6.06452e+06
ostia_ddp_1_2,die_area_um2,6.17944e+06
ostia_ddp_1_2,excepted_endpoints,1279
ostia_ddp_1_2,exceptions,10
ostia_ddp_1_2,hold_slack_ns,0.084896
ostia_ddp_1_2,max_delays_ns,48
ostia_ddp_1_2,period_ns,8
ostia_ddp_1_2,power_mw,174.394
ostia_ddp_1_2,setup_slack_ns,0.379952
ostia_ddp_1_2,synth_cells,8249
ostia_ddp_1_2,timed_endpoints,11715
ostia_ddp_1_2,wire_length_um,987113
ostia_ddp_2_0,bench_latency_cycles,336
ostia_ddp_2_0,bench_line_cycles,320
ostia_ddp_2_0,cell_area_um2,272712
ostia_ddp_2_0,core_area_um2,5.48217e+06
ostia_ddp_2_0,die_area_um2,5.59973e+06
ostia_ddp_2_0,excepted_endpoints,1119
ostia_ddp_2_0,exceptions,10
ostia_ddp_2_0,hold_slack_ns,0.063007
ostia_ddp_2_0,max_delays_ns,48
ostia_ddp_2_0,period_ns,8
ostia_ddp_2_0,power_mw,175.522
ostia_ddp_2_0,setup_slack_ns,0.973959
ostia_ddp_2_0,synth_cells,8451
ostia_ddp_2_0,timed_endpoints,11827
ostia_ddp_2_0,wire_length_um,1.01111e+06
ostia_ddp_3_0,bench_latency_cycles,336
ostia_ddp_3_0,bench_line_cycles,320
ostia_ddp_3_0,cell_area_um2,272427
ostia_ddp_3_0,core_area_um2,5.48217e+06
ostia_ddp_3_0,die_area_um2,5.59973e+06
ostia_ddp_3_0,excepted_endpoints,1279
ostia_ddp_3_0,exceptions,10
ostia_ddp_3_0,hold_slack_ns,0.070954
ostia_ddp_3_0,max_delays_ns,46.667
ostia_ddp_3_0,period_ns,6.667
ostia_ddp_3_0,power_mw,210.164
ostia_ddp_3_0,setup_slack_ns,0.430217
ostia_ddp_3_0,synth_cells,8258
ostia_ddp_3_0,timed_endpoints,11715
ostia_ddp_3_0,wire_length_um,997307
ostia_ddp_3_1,bench_latency_cycles,336
ostia_ddp_3_1,bench_line_cycles,320
ostia_ddp_3_1,cell_area_um2,277948
ostia_ddp_3_1,core_area_um2,5.48217e+06
ostia_ddp_3_1,die_area_um2,5.59973e+06
ostia_ddp_3_1,excepted_endpoints,1119
ostia_ddp_3_1,exceptions,10
ostia_ddp_3_1,hold_slack_ns,0.062245
ostia_ddp_3_1,max_delays_ns,46.667
ostia_ddp_3_1,period_ns,6.667
ostia_ddp_3_1,power_mw,171.911
ostia_ddp_3_1,setup_slack_ns,0.330709
ostia_ddp_3_1,synth_cells,8492
ostia_ddp_3_1,timed_endpoints,11827
ostia_ddp_3_1,wire_length_um,1.0278e+06
ostia_ddp_sp,bench_latency_cycles,593
ostia_ddp_sp,bench_line_cycles,576
ostia_ddp_sp,cell_area_um2,269560
ostia_ddp_sp,core_area_um2,3.59567e+06
ostia_ddp_sp,die_area_um2,3.68529e+06
ostia_ddp_sp,excepted_endpoints,1127
ostia_ddp_sp,exceptions,10
ostia_ddp_sp,hold_slack_ns,0.060738
ostia_ddp_sp,max_delays_ns,48
ostia_ddp_sp,period_ns,8
ostia_ddp_sp,power_mw,70.2053
ostia_ddp_sp,setup_slack_ns,1.48064
ostia_ddp_sp,synth_cells,8618
ostia_ddp_sp,timed_endpoints,11909
ostia_ddp_sp,wire_length_um,935633
