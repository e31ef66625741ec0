name,figure,value
pce_bank,bench_frame_cycles,1024
pce_bank,bench_latency_cycles,15
pce_bank,cell_area_um2,3080.42
pce_bank,core_area_um2,19155.1
pce_bank,die_area_um2,19757.7
pce_bank,excepted_endpoints,8
pce_bank,exceptions,4
pce_bank,hold_slack_ns,0.010706
pce_bank,period_ns,0.709
pce_bank,power_mw,59.1407
pce_bank,setup_slack_ns,0.026591
pce_bank,synth_cells,21033
pce_bank,timed_endpoints,14424
pce_bank,wire_length_um,159534
pce_bank_1500,bench_frame_cycles,1024
pce_bank_1500,bench_latency_cycles,15
pce_bank_1500,cell_area_um2,3179.87
pce_bank_1500,core_area_um2,19155.1
pce_bank_1500,die_area_um2,19757.7
pce_bank_1500,excepted_endpoints,8
pce_bank_1500,exceptions,4
pce_bank_1500,hold_slack_ns,0.009555
pce_bank_1500,period_ns,0.666
pce_bank_1500,power_mw,61.4861
pce_bank_1500,setup_slack_ns,0.004816
pce_bank_1500,synth_cells,21541
pce_bank_1500,timed_endpoints,14424
pce_bank_1500,wire_length_um,164807
pce_bank_release,bench_frame_cycles,1024
pce_bank_release,bench_latency_cycles,15
pce_bank_release,cell_area_um2,3267.63
pce_bank_release,core_area_um2,19155.1
pce_bank_release,die_area_um2,19757.7
pce_bank_release,excepted_endpoints,8
pce_bank_release,exceptions,4
pce_bank_release,hold_slack_ns,0.010911
pce_bank_release,period_ns,0.709
pce_bank_release,power_mw,59.35
pce_bank_release,setup_slack_ns,0.01066
pce_bank_release,synth_cells,22201
pce_bank_release,timed_endpoints,14424
pce_bank_release,wire_length_um,161834
pce_bank_spares,bench_frame_cycles,1024
pce_bank_spares,bench_latency_cycles,15
pce_bank_spares,cell_area_um2,3130.81
pce_bank_spares,core_area_um2,19155.1
pce_bank_spares,die_area_um2,19757.7
pce_bank_spares,excepted_endpoints,8
pce_bank_spares,exceptions,4
pce_bank_spares,hold_slack_ns,0.010456
pce_bank_spares,period_ns,0.709
pce_bank_spares,power_mw,59.1844
pce_bank_spares,setup_slack_ns,0.02719
pce_bank_spares,synth_cells,21033
pce_bank_spares,timed_endpoints,14424
pce_bank_spares,wire_length_um,159979
pce_top,bench_frame_cycles,1024
pce_top,bench_latency_cycles,15
pce_top,cell_area_um2,2396.33
pce_top,core_area_um2,202677
pce_top,die_area_um2,203699
pce_top,excepted_endpoints,72
pce_top,exceptions,6
pce_top,hold_slack_ns,0.019569
pce_top,max_delays_ns,0.709
pce_top,period_ns,0.709
pce_top,power_mw,495.238
pce_top,setup_slack_ns,0.020516
pce_top,synth_cells,9060
pce_top,timed_endpoints,14428
pce_top,wire_length_um,397265
pce_top_1500,bench_frame_cycles,1024
pce_top_1500,bench_latency_cycles,15
pce_top_1500,cell_area_um2,2520.97
pce_top_1500,core_area_um2,202677
pce_top_1500,die_area_um2,203699
pce_top_1500,excepted_endpoints,76
pce_top_1500,exceptions,7
pce_top_1500,hold_slack_ns,0.006865
pce_top_1500,max_delays_ns,0.666
pce_top_1500,period_ns,0.666
pce_top_1500,power_mw,515.943
pce_top_1500,setup_slack_ns,0.003809
pce_top_1500,synth_cells,9083
pce_top_1500,timed_endpoints,14496
pce_top_1500,wire_length_um,400813
pce_top_eco1,bench_frame_cycles,1024
pce_top_eco1,bench_latency_cycles,15
pce_top_eco1,cell_area_um2,2459.15
pce_top_eco1,core_area_um2,202677
pce_top_eco1,die_area_um2,203699
pce_top_eco1,excepted_endpoints,72
pce_top_eco1,exceptions,6
pce_top_eco1,hold_slack_ns,0.017436
pce_top_eco1,max_delays_ns,0.709
pce_top_eco1,period_ns,0.709
pce_top_eco1,power_mw,495.695
pce_top_eco1,setup_slack_ns,0.021666
pce_top_eco1,synth_cells,9125
pce_top_eco1,timed_endpoints,14492
pce_top_eco1,wire_length_um,399955
pce_top_eco2,bench_frame_cycles,1024
pce_top_eco2,bench_latency_cycles,15
pce_top_eco2,cell_area_um2,2509.54
pce_top_eco2,core_area_um2,202677
pce_top_eco2,die_area_um2,203699
pce_top_eco2,excepted_endpoints,72
pce_top_eco2,exceptions,6
pce_top_eco2,hold_slack_ns,0.017786
pce_top_eco2,max_delays_ns,0.709
pce_top_eco2,period_ns,0.709
pce_top_eco2,power_mw,496.156
pce_top_eco2,setup_slack_ns,0.021455
pce_top_eco2,synth_cells,9120
pce_top_eco2,timed_endpoints,14496
pce_top_eco2,wire_length_um,400890
pce_top_release,bench_frame_cycles,1024
pce_top_release,bench_latency_cycles,15
pce_top_release,cell_area_um2,2500.66
pce_top_release,core_area_um2,202677
pce_top_release,die_area_um2,203699
pce_top_release,excepted_endpoints,68
pce_top_release,exceptions,6
pce_top_release,hold_slack_ns,0.005898
pce_top_release,max_delays_ns,0.709
pce_top_release,period_ns,0.709
pce_top_release,power_mw,497.428
pce_top_release,setup_slack_ns,0.019423
pce_top_release,synth_cells,9037
pce_top_release,timed_endpoints,14494
pce_top_release,wire_length_um,401532
pce_top_spares,bench_frame_cycles,1024
pce_top_spares,bench_latency_cycles,15
pce_top_spares,cell_area_um2,2509.54
pce_top_spares,core_area_um2,202677
pce_top_spares,die_area_um2,203699
pce_top_spares,excepted_endpoints,72
pce_top_spares,exceptions,6
pce_top_spares,hold_slack_ns,0.017814
pce_top_spares,max_delays_ns,0.709
pce_top_spares,period_ns,0.709
pce_top_spares,power_mw,496.153
pce_top_spares,setup_slack_ns,0.021472
pce_top_spares,synth_cells,9125
pce_top_spares,timed_endpoints,14492
pce_top_spares,wire_length_um,400678
