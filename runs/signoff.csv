name,figure,value
gridasm,bench_cycles,77352
gridasm,bench_feed_res_per_kcycle,2000
gridasm,bench_hold_set_edge_cycles,32
gridasm,bench_ingress_res_per_kcycle,2000
gridasm,bench_latency_cycles,5
gridasm,bench_mode_switch_cycles,21515
gridasm,bench_switch_min_pulse_ps,500
gridasm,cell_area_um2,6600.82
gridasm,core_area_um2,41085.3
gridasm,die_area_um2,41990.4
gridasm,excepted_endpoints,3250
gridasm,exceptions,34
gridasm,hold_slack_ns,0.013281
gridasm,max_delays_ns,21.1725
gridasm,period_ns,1
gridasm,power_mw,38.1987
gridasm,setup_slack_ns,0.144182
gridasm,synth_cells,29976
gridasm,timed_endpoints,61253
gridasm,wire_length_um,266292
gridasm-count_hold,bench_cycles,23592
gridasm-count_hold,bench_feed_res_per_kcycle,2000
gridasm-count_hold,bench_hold_set_edge_cycles,32
gridasm-count_hold,bench_ingress_res_per_kcycle,2000
gridasm-count_hold,bench_latency_cycles,5
gridasm-count_hold,bench_mode_switch_cycles,21515
gridasm-count_hold,bench_switch_min_pulse_ps,500
gridasm-count_hold,cell_area_um2,6920.62
gridasm-count_hold,core_area_um2,41085.3
gridasm-count_hold,die_area_um2,41990.4
gridasm-count_hold,excepted_endpoints,3268
gridasm-count_hold,exceptions,34
gridasm-count_hold,hold_slack_ns,0.013327
gridasm-count_hold,max_delays_ns,21.1725
gridasm-count_hold,period_ns,1
gridasm-count_hold,power_mw,38.5671
gridasm-count_hold,setup_slack_ns,0.053145
gridasm-count_hold,synth_cells,30540
gridasm-count_hold,timed_endpoints,66079
gridasm-count_hold,wire_length_um,271999
gridasm_1g25,bench_cycles,83577
gridasm_1g25,bench_feed_res_per_kcycle,2000
gridasm_1g25,bench_hold_set_edge_cycles,39
gridasm_1g25,bench_ingress_res_per_kcycle,2000
gridasm_1g25,bench_latency_cycles,5
gridasm_1g25,bench_mode_switch_cycles,22911
gridasm_1g25,bench_switch_min_pulse_ps,400
gridasm_1g25,cell_area_um2,6600.82
gridasm_1g25,core_area_um2,41085.3
gridasm_1g25,die_area_um2,41990.4
gridasm_1g25,excepted_endpoints,3250
gridasm_1g25,exceptions,34
gridasm_1g25,hold_slack_ns,0.013281
gridasm_1g25,max_delays_ns,20.9725
gridasm_1g25,period_ns,0.8
gridasm_1g25,power_mw,46.6881
gridasm_1g25,setup_slack_ns,0.037955
gridasm_1g25,synth_cells,29976
gridasm_1g25,timed_endpoints,61253
gridasm_1g25,wire_length_um,266292
