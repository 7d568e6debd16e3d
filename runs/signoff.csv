name,figure,value
vru,bench_full_rollback_cycles,172
vru,bench_log_depth,256
vru,bench_minority_resync_cycles,302
vru,bench_retire_per_kcycle,1000
vru,bench_vote_latency_cycles,4
vru,cell_area_um2,384510
vru,core_area_um2,4.49821e+06
vru,die_area_um2,4.58807e+06
vru,excepted_endpoints,9254
vru,exceptions,17
vru,full_rollback_cycles_at_256,172
vru,hold_slack_ns,0.017115
vru,max_delays_ns,13.333
vru,minority_resync_cycles_at_256,302
vru,period_ns,13.333
vru,power_mw,113.789
vru,setup_slack_ns,0.510111
vru,synth_cells,24812
vru,timed_endpoints,36169
vru,wire_length_um,2.99662e+06
vru_respin-a,bench_full_rollback_cycles,172
vru_respin-a,bench_log_depth,256
vru_respin-a,bench_minority_resync_cycles,302
vru_respin-a,bench_retire_per_kcycle,1000
vru_respin-a,bench_vote_latency_cycles,4
vru_respin-a,cell_area_um2,384510
vru_respin-a,core_area_um2,4.49821e+06
vru_respin-a,die_area_um2,4.58807e+06
vru_respin-a,excepted_endpoints,9254
vru_respin-a,exceptions,17
vru_respin-a,full_rollback_cycles_at_256,172
vru_respin-a,hold_slack_ns,0.016977
vru_respin-a,max_delays_ns,13.333
vru_respin-a,minority_resync_cycles_at_256,302
vru_respin-a,period_ns,13.333
vru_respin-a,power_mw,113.398
vru_respin-a,setup_slack_ns,0.512314
vru_respin-a,synth_cells,24839
vru_respin-a,timed_endpoints,36169
vru_respin-a,wire_length_um,2.99848e+06
