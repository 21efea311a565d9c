name,figure,value
vault_pair,bench_contention_min_share_pct,25
vault_pair,bench_latency_worst_ps,25022
vault_pair,bench_link_beats_pct,100
vault_pair,cell_area_um2,2977
vault_pair,core_area_um2,7080.63
vault_pair,die_area_um2,7276.88
vault_pair,excepted_endpoints,486
vault_pair,exceptions,18
vault_pair,hold_slack_ns,0.003576
vault_pair,max_delays_ns,1.509
vault_pair,period_ns,0.709
vault_pair,power_mw,26.1058
vault_pair,setup_slack_ns,0.004082
vault_pair,synth_cells,16082
vault_pair,timed_endpoints,12935
vault_pair,wire_length_um,153874
xbar,bench_contention_min_share_pct,25
xbar,bench_latency_worst_ps,25022
xbar,bench_link_beats_pct,100
xbar,cell_area_um2,9668.36
xbar,core_area_um2,135491
xbar,die_area_um2,137183
xbar,excepted_endpoints,1080
xbar,exceptions,23
xbar,hold_slack_ns,0.009785
xbar,max_delays_ns,12.575
xbar,period_ns,0.709
xbar,power_mw,392.127
xbar,setup_slack_ns,0.008688
xbar,synth_cells,42457
xbar,timed_endpoints,68830
xbar,wire_length_um,1.54793e+06
