name,figure,value
sfrm,bench_hop_latency_cycles,3
sfrm,bench_sym_beats_per_cycle,1
sfrm,bench_tx_beats_per_cycle,1
sfrm,cell_area_um2,4967.09
sfrm,core_area_um2,32551
sfrm,die_area_um2,34161.5
sfrm,excepted_endpoints,502
sfrm,exceptions,41
sfrm,hold_slack_ns,0.005335
sfrm,max_delays_ns,1
sfrm,period_ns,1
sfrm,power_mw,106.857
sfrm,setup_slack_ns,0.02297
sfrm,synth_cells,24012
sfrm,timed_endpoints,47879
sfrm,wire_length_um,306768
