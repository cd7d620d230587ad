name,figure,value
sfrm,bench_hop_latency_cycles,3
sfrm,bench_sym_beats_per_cycle,1
sfrm,bench_tx_beats_per_cycle,1
sfrm,cell_area_um2,6338.84
sfrm,core_area_um2,35386.6
sfrm,die_area_um2,37064.6
sfrm,excepted_endpoints,502
sfrm,exceptions,40
sfrm,hold_slack_ns,0.010042
sfrm,max_delays_ns,1
sfrm,period_ns,1
sfrm,power_mw,108.406
sfrm,setup_slack_ns,0.012766
sfrm,synth_cells,31483
sfrm,timed_endpoints,71371
sfrm,wire_length_um,412421
