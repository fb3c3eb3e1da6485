name,figure,value
rfe_shard,bench_cycles,34510
rfe_shard,bench_dense_cycles,16371
rfe_shard,bench_mac_lanes,8
rfe_shard,bench_query_interval_cycles,16453
rfe_shard,bench_virus_end_ns,16655.2
rfe_shard,bench_virus_start_ns,15733
rfe_shard,cell_area_um2,5208.36
rfe_shard,core_area_um2,11739.2
rfe_shard,die_area_um2,12205.3
rfe_shard,excepted_endpoints,0
rfe_shard,exceptions,3
rfe_shard,hold_slack_ns,-0.002664
rfe_shard,period_ns,0.94117
rfe_shard,power_mw,23.3186
rfe_shard,setup_slack_ns,-0.007814
rfe_shard,synth_cells,25119
rfe_shard,timed_endpoints,33481
rfe_shard,wire_length_um,157157
