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
