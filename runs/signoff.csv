name,figure,value
rob,bench_ack_latency_cycles,9
rob,bench_ack_per_kcycle,1000
rob,bench_beat_per_kcycle,1000
rob,bench_cycles,3318
rob,bench_hdr_per_kcycle,1000
rob,cell_area_um2,5390.62
rob,core_area_um2,20605.6
rob,die_area_um2,21870
rob,excepted_endpoints,16
rob,exceptions,5
rob,hold_slack_ns,0.005912
rob,max_delays_ns,2.829
rob,period_ns,0.943
rob,power_mw,211.094
rob,setup_slack_ns,0.005674
rob,synth_cells,31206
rob,timed_endpoints,30202
rob,wire_length_um,359884
rob_eco1,bench_ack_latency_cycles,9
rob_eco1,bench_ack_per_kcycle,1000
rob_eco1,bench_beat_per_kcycle,1000
rob_eco1,bench_cycles,4860
rob_eco1,bench_hdr_per_kcycle,1000
rob_eco1,cell_area_um2,5393.05
rob_eco1,core_area_um2,20605.6
rob_eco1,die_area_um2,21870
rob_eco1,eco_cells,79
rob_eco1,excepted_endpoints,16
rob_eco1,exceptions,5
rob_eco1,hold_slack_ns,0.005689
rob_eco1,max_delays_ns,2.829
rob_eco1,period_ns,0.943
rob_eco1,power_mw,211.37
rob_eco1,setup_slack_ns,0.004109
rob_eco1,synth_cells,31097
rob_eco1,timed_endpoints,30202
rob_eco1,wire_length_um,361250
rob_eco2,bench_ack_latency_cycles,9
rob_eco2,bench_ack_per_kcycle,1000
rob_eco2,bench_beat_per_kcycle,1000
rob_eco2,bench_cycles,4860
rob_eco2,bench_hdr_per_kcycle,1000
rob_eco2,cell_area_um2,5394.28
rob_eco2,core_area_um2,20605.6
rob_eco2,die_area_um2,21870
rob_eco2,eco_cells,17
rob_eco2,excepted_endpoints,16
rob_eco2,exceptions,5
rob_eco2,hold_slack_ns,0.005349
rob_eco2,max_delays_ns,2.829
rob_eco2,period_ns,0.943
rob_eco2,power_mw,211.375
rob_eco2,setup_slack_ns,0.004407
rob_eco2,synth_cells,31151
rob_eco2,timed_endpoints,30206
rob_eco2,wire_length_um,361818
rob_eco3,bench_ack_latency_cycles,9
rob_eco3,bench_ack_per_kcycle,1000
rob_eco3,bench_beat_per_kcycle,1000
rob_eco3,bench_cycles,4860
rob_eco3,bench_hdr_per_kcycle,1000
rob_eco3,cell_area_um2,5394.28
rob_eco3,core_area_um2,20605.6
rob_eco3,die_area_um2,21870
rob_eco3,eco_cells,0
rob_eco3,excepted_endpoints,16
rob_eco3,exceptions,5
rob_eco3,hold_slack_ns,0.005291
rob_eco3,max_delays_ns,2.829
rob_eco3,period_ns,0.943
rob_eco3,power_mw,211.377
rob_eco3,setup_slack_ns,0.004398
rob_eco3,synth_cells,31024
rob_eco3,timed_endpoints,30210
rob_eco3,wire_length_um,362040
rob_fast,bench_ack_latency_cycles,10
rob_fast,bench_ack_per_kcycle,1000
rob_fast,bench_beat_per_kcycle,1000
rob_fast,bench_cycles,4860
rob_fast,bench_hdr_per_kcycle,1000
rob_fast,cell_area_um2,5733.66
rob_fast,core_area_um2,20605.6
rob_fast,die_area_um2,21870
rob_fast,excepted_endpoints,16
rob_fast,exceptions,5
rob_fast,hold_slack_ns,0.006032
rob_fast,max_delays_ns,2.499
rob_fast,period_ns,0.833
rob_fast,power_mw,240.996
rob_fast,setup_slack_ns,0.006548
rob_fast,synth_cells,33882
rob_fast,timed_endpoints,31518
rob_fast,wire_length_um,369134
