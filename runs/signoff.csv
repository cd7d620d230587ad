name,figure,value
sfrm,bench_hop_latency_cycles,3
sfrm,bench_sym_beats_per_cycle,1
sfrm,bench_tx_beats_per_cycle,1
sfrm,cell_area_um2,5140.16
sfrm,core_area_um2,32503.4
sfrm,die_area_um2,34112.5
sfrm,excepted_endpoints,506
sfrm,exceptions,41
sfrm,hold_slack_ns,-0.011035
sfrm,max_delays_ns,1
sfrm,period_ns,1
sfrm,power_mw,107.691
sfrm,setup_slack_ns,0.030831
sfrm,synth_cells,23617
sfrm,timed_endpoints,47061
sfrm,wire_length_um,307979
