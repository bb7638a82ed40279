name,figure,value
gridasm,bench_cycles,23592
gridasm,bench_feed_res_per_kcycle,2000
gridasm,bench_ingress_res_per_kcycle,2000
gridasm,bench_latency_cycles,5
gridasm,bench_mode_switch_cycles,21515
gridasm,bench_switch_min_pulse_ps,500
gridasm,cell_area_um2,6806.73
gridasm,core_area_um2,41085.3
gridasm,die_area_um2,41990.4
gridasm,excepted_endpoints,3274
gridasm,exceptions,33
gridasm,hold_slack_ns,0.011832
gridasm,max_delays_ns,21.1725
gridasm,period_ns,1
gridasm,power_mw,38.6033
gridasm,setup_slack_ns,0
gridasm,synth_cells,30494
gridasm,timed_endpoints,66062
gridasm,wire_length_um,272955
gridasm-nr_priority,bench_cycles,23592
gridasm-nr_priority,bench_feed_res_per_kcycle,2000
gridasm-nr_priority,bench_ingress_res_per_kcycle,2000
gridasm-nr_priority,bench_latency_cycles,5
gridasm-nr_priority,bench_mode_switch_cycles,21515
gridasm-nr_priority,bench_switch_min_pulse_ps,500
gridasm-nr_priority,cell_area_um2,6808.63
gridasm-nr_priority,core_area_um2,41085.3
gridasm-nr_priority,die_area_um2,41990.4
gridasm-nr_priority,excepted_endpoints,3274
gridasm-nr_priority,exceptions,33
gridasm-nr_priority,hold_slack_ns,0.011858
gridasm-nr_priority,max_delays_ns,21.1725
gridasm-nr_priority,period_ns,1
gridasm-nr_priority,power_mw,38.6087
gridasm-nr_priority,setup_slack_ns,0
gridasm-nr_priority,synth_cells,30474
gridasm-nr_priority,timed_endpoints,66080
gridasm-nr_priority,wire_length_um,273341
