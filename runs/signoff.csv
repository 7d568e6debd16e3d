name,figure,value
vru,bench_full_rollback_cycles,172
vru,bench_log_depth,256
vru,bench_minority_resync_cycles,302
vru,bench_retire_per_kcycle,1000
vru,bench_vote_latency_cycles,4
vru,cell_area_um2,381906
vru,core_area_um2,4.49821e+06
vru,die_area_um2,4.58807e+06
vru,excepted_endpoints,9250
vru,exceptions,17
vru,full_rollback_cycles_at_256,172
vru,hold_slack_ns,0.096193
vru,max_delays_ns,13.333
vru,minority_resync_cycles_at_256,302
vru,period_ns,13.333
vru,power_mw,113.829
vru,setup_slack_ns,0.971033
vru,synth_cells,24172
vru,timed_endpoints,35675
vru,wire_length_um,2.92788e+06
vru_respin-ab,bench_full_rollback_cycles,172
vru_respin-ab,bench_log_depth,256
vru_respin-ab,bench_minority_resync_cycles,302
vru_respin-ab,bench_retire_per_kcycle,1000
vru_respin-ab,bench_vote_latency_cycles,4
vru_respin-ab,cell_area_um2,381906
vru_respin-ab,core_area_um2,4.49821e+06
vru_respin-ab,die_area_um2,4.58807e+06
vru_respin-ab,excepted_endpoints,9258
vru_respin-ab,exceptions,17
vru_respin-ab,full_rollback_cycles_at_256,172
vru_respin-ab,hold_slack_ns,0.096216
vru_respin-ab,max_delays_ns,13.333
vru_respin-ab,minority_resync_cycles_at_256,302
vru_respin-ab,period_ns,13.333
vru_respin-ab,power_mw,113.436
vru_respin-ab,setup_slack_ns,0.710911
vru_respin-ab,synth_cells,24138
vru_respin-ab,timed_endpoints,35679
vru_respin-ab,wire_length_um,2.93488e+06
vru_respin-b,bench_full_rollback_cycles,172
vru_respin-b,bench_log_depth,256
vru_respin-b,bench_minority_resync_cycles,302
vru_respin-b,bench_retire_per_kcycle,1000
vru_respin-b,bench_vote_latency_cycles,4
vru_respin-b,cell_area_um2,381906
vru_respin-b,core_area_um2,4.49821e+06
vru_respin-b,die_area_um2,4.58807e+06
vru_respin-b,excepted_endpoints,9258
vru_respin-b,exceptions,17
vru_respin-b,full_rollback_cycles_at_256,172
vru_respin-b,hold_slack_ns,0.096216
vru_respin-b,max_delays_ns,13.333
vru_respin-b,minority_resync_cycles_at_256,302
vru_respin-b,period_ns,13.333
vru_respin-b,power_mw,113.831
vru_respin-b,setup_slack_ns,0.711397
vru_respin-b,synth_cells,24166
vru_respin-b,timed_endpoints,35679
vru_respin-b,wire_length_um,2.93285e+06
