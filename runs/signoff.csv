name,figure,value
lag_member,bench_credit_latency_cycles,5
lag_member,bench_cycles,8918
lag_member,bench_respray_latency_cycles,7
lag_member,bench_respray_latency_spread_cycles,0
lag_member,bench_tx_bits_per_cycle,1024
lag_member,cell_area_um2,3168.41
lag_member,core_area_um2,15956.4
lag_member,die_area_um2,15956.4
lag_member,excepted_endpoints,484
lag_member,exceptions,6
lag_member,hold_slack_ns,0.008504
lag_member,max_delays_ns,0.9
lag_member,period_ns,0.9
lag_member,power_mw,64.1223
lag_member,setup_slack_ns,0.02658
lag_member,synth_cells,13943
lag_member,timed_endpoints,20624
lag_member,wire_length_um,221627
lag_tx,bench_credit_latency_cycles,5
lag_tx,bench_cycles,8918
lag_tx,bench_respray_latency_cycles,7
lag_tx,bench_respray_latency_spread_cycles,0
lag_tx,bench_tx_bits_per_cycle,1024
lag_tx,cell_area_um2,12021.2
lag_tx,core_area_um2,195881
lag_tx,die_area_um2,195881
lag_tx,excepted_endpoints,724
lag_tx,exceptions,12
lag_tx,hold_slack_ns,0.006442
lag_tx,max_delays_ns,0.9
lag_tx,period_ns,0.9
lag_tx,power_mw,540.78
lag_tx,setup_slack_ns,0.000854
lag_tx,synth_cells,52231
lag_tx,timed_endpoints,63824
lag_tx,wire_length_um,2.13013e+06
lag_tx4,bench_credit_latency_cycles,5
lag_tx4,bench_cycles,8259
lag_tx4,bench_respray_latency_cycles,7
lag_tx4,bench_respray_latency_spread_cycles,0
lag_tx4,bench_tx_bits_per_cycle,512
lag_tx4,cell_area_um2,7310.37
lag_tx4,core_area_um2,97940.3
lag_tx4,die_area_um2,97940.3
lag_tx4,excepted_endpoints,596
lag_tx4,exceptions,12
lag_tx4,hold_slack_ns,0.000301
lag_tx4,max_delays_ns,0.9
lag_tx4,period_ns,0.9
lag_tx4,power_mw,270.377
lag_tx4,setup_slack_ns,0.019079
lag_tx4,synth_cells,31674
lag_tx4,timed_endpoints,43460
lag_tx4,wire_length_um,850861
