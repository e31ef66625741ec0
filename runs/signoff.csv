name,figure,value
pce_bank,bench_frame_cycles,1024
pce_bank,bench_latency_cycles,15
pce_bank,cell_area_um2,3248.56
pce_bank,core_area_um2,19155.1
pce_bank,die_area_um2,19757.7
pce_bank,excepted_endpoints,8
pce_bank,exceptions,4
pce_bank,hold_slack_ns,0.01001
pce_bank,period_ns,0.709
pce_bank,power_mw,59.0086
pce_bank,setup_slack_ns,0.022358
pce_bank,synth_cells,21034
pce_bank,timed_endpoints,14424
pce_bank,wire_length_um,163231
