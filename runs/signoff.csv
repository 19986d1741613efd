name,figure,value
bier_engine,bench_bist_cycles,5129
bier_engine,bench_cycles,25192
bier_engine,bench_first_replica_cycles,10
bier_engine,bench_loop_cycles,3
bier_engine,bench_replicas_per_cycle,8
bier_engine,bench_replicas_per_cycle_random,6.58
bier_engine,bench_workload_end_ns,10807
bier_engine,bench_workload_start_ns,8955
bier_engine,cell_area_um2,4362.92
bier_engine,core_area_um2,13734.4
bier_engine,die_area_um2,13935.7
bier_engine,excepted_endpoints,288
bier_engine,exceptions,7
bier_engine,hold_slack_ns,0.000134
bier_engine,period_ns,0.888
bier_engine,power_mw,28.6906
bier_engine,setup_slack_ns,0.02535
bier_engine,synth_cells,20094
bier_engine,timed_endpoints,43457
bier_engine,wire_length_um,200491
bier_fwd,bench_bist_cycles,5129
bier_fwd,bench_cycles,25192
bier_fwd,bench_first_replica_cycles,10
bier_fwd,bench_loop_cycles,3
bier_fwd,bench_replicas_per_cycle,8
bier_fwd,bench_replicas_per_cycle_random,6.58
bier_fwd,bench_workload_end_ns,10807
bier_fwd,bench_workload_start_ns,8955
bier_fwd,cell_area_um2,7898.54
bier_fwd,core_area_um2,160806
bier_fwd,die_area_um2,164635
bier_fwd,excepted_endpoints,32670
bier_fwd,exceptions,32
bier_fwd,hold_slack_ns,-0.011339
bier_fwd,max_delays_ns,5.888
bier_fwd,period_ns,0.888
bier_fwd,power_mw,237.774
bier_fwd,setup_slack_ns,-0.062414
bier_fwd,synth_cells,22910
bier_fwd,timed_endpoints,85440
bier_fwd,wire_length_um,1.43843e+06
