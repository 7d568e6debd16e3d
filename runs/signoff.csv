name,figure,value
vru,bench_full_rollback_cycles,172
vru,bench_log_depth,256
vru,bench_minority_resync_cycles,302
vru,bench_retire_per_kcycle,1000
vru,bench_vote_latency_cycles,4
vru,cell_area_um2,399127
vru,core_area_um2,4.49821e+06
vru,die_area_um2,4.58807e+06
vru,excepted_endpoints,9274
vru,exceptions,17
vru,full_rollback_cycles_at_256,172
vru,hold_slack_ns,0.035869
vru,max_delays_ns,13.333
vru,minority_resync_cycles_at_256,302
vru,period_ns,13.333
vru,power_mw,94.4829
vru,setup_slack_ns,0.362117
vru,synth_cells,25508
vru,timed_endpoints,36221
vru,wire_length_um,3.27863e+06
vru512,bench_full_rollback_cycles,300
vru512,bench_log_depth,512
vru512,bench_minority_resync_cycles,558
vru512,bench_retire_per_kcycle,1000
vru512,bench_vote_latency_cycles,4
vru512,cell_area_um2,404647
vru512,core_area_um2,6.44489e+06
vru512,die_area_um2,6.5524e+06
vru512,excepted_endpoints,9328
vru512,exceptions,17
vru512,full_rollback_cycles_at_256,150
vru512,hold_slack_ns,0.09225
vru512,max_delays_ns,13.333
vru512,minority_resync_cycles_at_256,279
vru512,period_ns,13.333
vru512,power_mw,100.681
vru512,setup_slack_ns,0.738508
vru512,synth_cells,25982
vru512,timed_endpoints,36521
vru512,wire_length_um,3.77399e+06
vru512_respin-a,bench_full_rollback_cycles,300
vru512_respin-a,bench_log_depth,512
vru512_respin-a,bench_minority_resync_cycles,558
vru512_respin-a,bench_retire_per_kcycle,1000
vru512_respin-a,bench_vote_latency_cycles,4
vru512_respin-a,cell_area_um2,404647
vru512_respin-a,core_area_um2,6.44489e+06
vru512_respin-a,die_area_um2,6.5524e+06
vru512_respin-a,excepted_endpoints,9328
vru512_respin-a,exceptions,17
vru512_respin-a,full_rollback_cycles_at_256,150
vru512_respin-a,hold_slack_ns,0.09225
vru512_respin-a,max_delays_ns,13.333
vru512_respin-a,minority_resync_cycles_at_256,279
vru512_respin-a,period_ns,13.333
vru512_respin-a,power_mw,100.287
vru512_respin-a,setup_slack_ns,0.738227
vru512_respin-a,synth_cells,26019
vru512_respin-a,timed_endpoints,36521
vru512_respin-a,wire_length_um,3.77632e+06
vru_respin-a,bench_full_rollback_cycles,172
vru_respin-a,bench_log_depth,256
vru_respin-a,bench_minority_resync_cycles,302
vru_respin-a,bench_retire_per_kcycle,1000
vru_respin-a,bench_vote_latency_cycles,4
vru_respin-a,cell_area_um2,399127
vru_respin-a,core_area_um2,4.49821e+06
vru_respin-a,die_area_um2,4.58807e+06
vru_respin-a,excepted_endpoints,9274
vru_respin-a,exceptions,17
vru_respin-a,full_rollback_cycles_at_256,172
vru_respin-a,hold_slack_ns,0.035996
vru_respin-a,max_delays_ns,13.333
vru_respin-a,minority_resync_cycles_at_256,302
vru_respin-a,period_ns,13.333
vru_respin-a,power_mw,94.0797
vru_respin-a,setup_slack_ns,0.360481
vru_respin-a,synth_cells,25641
vru_respin-a,timed_endpoints,36221
vru_respin-a,wire_length_um,3.28098e+06
