name,figure,value
vru,bench_full_rollback_cycles,172
vru,bench_log_depth,256
vru,bench_minority_resync_cycles,302
vru,bench_retire_per_kcycle,1000
vru,bench_vote_latency_cycles,4
vru,cell_area_um2,407432
vru,core_area_um2,4.49821e+06
vru,die_area_um2,4.58807e+06
vru,excepted_endpoints,9276
vru,exceptions,17
vru,full_rollback_cycles_at_256,172
vru,hold_slack_ns,0.093402
vru,max_delays_ns,13.333
vru,minority_resync_cycles_at_256,302
vru,period_ns,13.333
vru,power_mw,96.0146
vru,setup_slack_ns,0.717561
vru,synth_cells,25766
vru,timed_endpoints,36227
vru,wire_length_um,3.80336e+06
vru512,bench_full_rollback_cycles,300
vru512,bench_log_depth,512
vru512,bench_minority_resync_cycles,558
vru512,bench_retire_per_kcycle,1000
vru512,bench_vote_latency_cycles,4
vru512,cell_area_um2,404221
vru512,core_area_um2,6.44622e+06
vru512,die_area_um2,6.55375e+06
vru512,excepted_endpoints,9330
vru512,exceptions,17
vru512,full_rollback_cycles_at_256,150
vru512,hold_slack_ns,0.080171
vru512,max_delays_ns,13.333
vru512,minority_resync_cycles_at_256,279
vru512,period_ns,13.333
vru512,power_mw,100.682
vru512,setup_slack_ns,0.897507
vru512,synth_cells,26045
vru512,timed_endpoints,36527
vru512,wire_length_um,3.82825e+06
vru512_respin-a,bench_full_rollback_cycles,300
vru512_respin-a,bench_log_depth,512
vru512_respin-a,bench_minority_resync_cycles,558
vru512_respin-a,bench_retire_per_kcycle,1000
vru512_respin-a,bench_vote_latency_cycles,4
vru512_respin-a,cell_area_um2,404221
vru512_respin-a,core_area_um2,6.44622e+06
vru512_respin-a,die_area_um2,6.55375e+06
vru512_respin-a,excepted_endpoints,9330
vru512_respin-a,exceptions,17
vru512_respin-a,full_rollback_cycles_at_256,150
vru512_respin-a,hold_slack_ns,0.080171
vru512_respin-a,max_delays_ns,13.333
vru512_respin-a,minority_resync_cycles_at_256,279
vru512_respin-a,period_ns,13.333
vru512_respin-a,power_mw,100.286
vru512_respin-a,setup_slack_ns,0.891454
vru512_respin-a,synth_cells,26050
vru512_respin-a,timed_endpoints,36527
vru512_respin-a,wire_length_um,3.83077e+06
vru_respin-a,bench_full_rollback_cycles,172
vru_respin-a,bench_log_depth,256
vru_respin-a,bench_minority_resync_cycles,302
vru_respin-a,bench_retire_per_kcycle,1000
vru_respin-a,bench_vote_latency_cycles,4
vru_respin-a,cell_area_um2,407432
vru_respin-a,core_area_um2,4.49821e+06
vru_respin-a,die_area_um2,4.58807e+06
vru_respin-a,excepted_endpoints,9276
vru_respin-a,exceptions,17
vru_respin-a,full_rollback_cycles_at_256,172
vru_respin-a,hold_slack_ns,0.093402
vru_respin-a,max_delays_ns,13.333
vru_respin-a,minority_resync_cycles_at_256,302
vru_respin-a,period_ns,13.333
vru_respin-a,power_mw,95.5698
vru_respin-a,setup_slack_ns,0.716224
vru_respin-a,synth_cells,25633
vru_respin-a,timed_endpoints,36227
vru_respin-a,wire_length_um,3.80526e+06
