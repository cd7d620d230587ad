name,figure,value
sfrm,bench_hop_latency_cycles,3
sfrm,bench_sym_beats_per_cycle,1
sfrm,bench_tx_beats_per_cycle,1
sfrm,cell_area_um2,6353.54
sfrm,core_area_um2,35386.6
sfrm,die_area_um2,37064.6
sfrm,excepted_endpoints,502
sfrm,exceptions,41
sfrm,hold_slack_ns,0.011015
sfrm,max_delays_ns,1
sfrm,period_ns,1
sfrm,power_mw,108.48
sfrm,setup_slack_ns,0.023264
sfrm,synth_cells,31637
sfrm,timed_endpoints,61481
sfrm,wire_length_um,412255
