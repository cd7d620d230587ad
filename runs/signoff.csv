name,figure,value
sfrm,bench_hop_latency_cycles,3
sfrm,bench_sym_beats_per_cycle,1
sfrm,bench_tx_beats_per_cycle,1
sfrm,cell_area_um2,6727.88
sfrm,core_area_um2,35386.6
sfrm,die_area_um2,37064.6
sfrm,excepted_endpoints,502
sfrm,exceptions,41
sfrm,hold_slack_ns,0.010893
sfrm,max_delays_ns,1
sfrm,period_ns,1
sfrm,power_mw,109.047
sfrm,setup_slack_ns,0.015167
sfrm,synth_cells,31629
sfrm,timed_endpoints,61538
sfrm,wire_length_um,410735
sfrm-eco11,bench_hop_latency_cycles,3
sfrm-eco11,bench_sym_beats_per_cycle,1
sfrm-eco11,bench_tx_beats_per_cycle,1
sfrm-eco11,cell_area_um2,6731.63
sfrm-eco11,core_area_um2,35386.6
sfrm-eco11,die_area_um2,37064.6
sfrm-eco11,excepted_endpoints,502
sfrm-eco11,exceptions,41
sfrm-eco11,hold_slack_ns,0.010893
sfrm-eco11,max_delays_ns,1
sfrm-eco11,period_ns,1
sfrm-eco11,power_mw,109.055
sfrm-eco11,setup_slack_ns,0.015168
sfrm-eco11,synth_cells,31637
sfrm-eco11,timed_endpoints,61550
sfrm-eco11,wire_length_um,411218
