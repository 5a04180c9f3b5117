name,figure,value
rob,bench_ack_latency_cycles,9
rob,bench_ack_per_kcycle,1000
rob,bench_beat_per_kcycle,1000
rob,bench_cycles,3318
rob,bench_hdr_per_kcycle,1000
rob,cell_area_um2,5395.53
rob,core_area_um2,20605.6
rob,die_area_um2,21870
rob,excepted_endpoints,24
rob,exceptions,5
rob,hold_slack_ns,0.005999
rob,max_delays_ns,2.829
rob,period_ns,0.943
rob,power_mw,211.158
rob,setup_slack_ns,0.005918
rob,synth_cells,31299
rob,timed_endpoints,30206
rob,wire_length_um,360056
rob_eco1,bench_ack_latency_cycles,9
rob_eco1,bench_ack_per_kcycle,1000
rob_eco1,bench_beat_per_kcycle,1000
rob_eco1,bench_cycles,4860
rob_eco1,bench_hdr_per_kcycle,1000
rob_eco1,cell_area_um2,5398.22
rob_eco1,core_area_um2,20605.6
rob_eco1,die_area_um2,21870
rob_eco1,eco_cells,92
rob_eco1,excepted_endpoints,24
rob_eco1,exceptions,5
rob_eco1,hold_slack_ns,0.006018
rob_eco1,max_delays_ns,2.829
rob_eco1,period_ns,0.943
rob_eco1,power_mw,211.434
rob_eco1,setup_slack_ns,0.005275
rob_eco1,synth_cells,31150
rob_eco1,timed_endpoints,30206
rob_eco1,wire_length_um,362302
rob_eco2,bench_ack_latency_cycles,9
rob_eco2,bench_ack_per_kcycle,1000
rob_eco2,bench_beat_per_kcycle,1000
rob_eco2,bench_cycles,4860
rob_eco2,bench_hdr_per_kcycle,1000
rob_eco2,cell_area_um2,5399.09
rob_eco2,core_area_um2,20605.6
rob_eco2,die_area_um2,21870
rob_eco2,eco_cells,13
rob_eco2,excepted_endpoints,24
rob_eco2,exceptions,5
rob_eco2,hold_slack_ns,0.005656
rob_eco2,max_delays_ns,2.829
rob_eco2,period_ns,0.943
rob_eco2,power_mw,211.439
rob_eco2,setup_slack_ns,0.004856
rob_eco2,synth_cells,31315
rob_eco2,timed_endpoints,30210
rob_eco2,wire_length_um,362811
rob_eco3,bench_ack_latency_cycles,9
rob_eco3,bench_ack_per_kcycle,1000
rob_eco3,bench_beat_per_kcycle,1000
rob_eco3,bench_cycles,4860
rob_eco3,bench_hdr_per_kcycle,1000
rob_eco3,cell_area_um2,5399.09
rob_eco3,core_area_um2,20605.6
rob_eco3,die_area_um2,21870
rob_eco3,eco_cells,0
rob_eco3,excepted_endpoints,24
rob_eco3,exceptions,5
rob_eco3,hold_slack_ns,0.005908
rob_eco3,max_delays_ns,2.829
rob_eco3,period_ns,0.943
rob_eco3,power_mw,211.441
rob_eco3,setup_slack_ns,0.005197
rob_eco3,synth_cells,30960
rob_eco3,timed_endpoints,30214
rob_eco3,wire_length_um,363086
rob_fast,bench_ack_latency_cycles,10
rob_fast,bench_ack_per_kcycle,1000
rob_fast,bench_beat_per_kcycle,1000
rob_fast,bench_cycles,4860
rob_fast,bench_hdr_per_kcycle,1000
rob_fast,cell_area_um2,5790.3
rob_fast,core_area_um2,20605.6
rob_fast,die_area_um2,21870
rob_fast,excepted_endpoints,24
rob_fast,exceptions,5
rob_fast,hold_slack_ns,0.006043
rob_fast,max_delays_ns,2.499
rob_fast,period_ns,0.833
rob_fast,power_mw,240.947
rob_fast,setup_slack_ns,0.007056
rob_fast,synth_cells,33971
rob_fast,timed_endpoints,31526
rob_fast,wire_length_um,369911
