name,figure,value
lag_member,bench_credit_latency_cycles,5
lag_member,bench_cycles,8918
lag_member,bench_respray_latency_cycles,7
lag_member,bench_respray_latency_spread_cycles,0
lag_member,bench_tx_bits_per_cycle,1024
lag_member,cell_area_um2,3091.32
lag_member,core_area_um2,16740.2
lag_member,die_area_um2,16740.2
lag_member,excepted_endpoints,408
lag_member,exceptions,6
lag_member,hold_slack_ns,0.00618
lag_member,max_delays_ns,0.9
lag_member,period_ns,0.9
lag_member,power_mw,64.0217
lag_member,setup_slack_ns,0.023273
lag_member,synth_cells,14205
lag_member,timed_endpoints,20436
lag_member,wire_length_um,216562
