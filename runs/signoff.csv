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
vru_respin-abc,bench_full_rollback_cycles,172
vru_respin-abc,bench_log_depth,256
vru_respin-abc,bench_minority_resync_cycles,302
vru_respin-abc,bench_retire_per_kcycle,1000
vru_respin-abc,bench_vote_latency_cycles,4
vru_respin-abc,cell_area_um2,381906
vru_respin-abc,core_area_um2,4.49821e+06
vru_respin-abc,die_area_um2,4.58807e+06
vru_respin-abc,excepted_endpoints,9258
vru_respin-abc,exceptions,17
vru_respin-abc,full_rollback_cycles_at_256,172
vru_respin-abc,hold_slack_ns,0.096418
vru_respin-abc,max_delays_ns,13.333
vru_respin-abc,minority_resync_cycles_at_256,302
vru_respin-abc,period_ns,13.333
vru_respin-abc,power_mw,113.49
vru_respin-abc,setup_slack_ns,0.208384
vru_respin-abc,synth_cells,24238
vru_respin-abc,timed_endpoints,35699
vru_respin-abc,wire_length_um,2.94413e+06
vru_respin-bc,bench_full_rollback_cycles,172
vru_respin-bc,bench_log_depth,256
vru_respin-bc,bench_minority_resync_cycles,302
vru_respin-bc,bench_retire_per_kcycle,1000
vru_respin-bc,bench_vote_latency_cycles,4
vru_respin-bc,cell_area_um2,381906
vru_respin-bc,core_area_um2,4.49821e+06
vru_respin-bc,die_area_um2,4.58807e+06
vru_respin-bc,excepted_endpoints,9258
vru_respin-bc,exceptions,17
vru_respin-bc,full_rollback_cycles_at_256,172
vru_respin-bc,hold_slack_ns,0.096418
vru_respin-bc,max_delays_ns,13.333
vru_respin-bc,minority_resync_cycles_at_256,302
vru_respin-bc,period_ns,13.333
vru_respin-bc,power_mw,113.886
vru_respin-bc,setup_slack_ns,0.209391
vru_respin-bc,synth_cells,24239
vru_respin-bc,timed_endpoints,35699
vru_respin-bc,wire_length_um,2.94206e+06
