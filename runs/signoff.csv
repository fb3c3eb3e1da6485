name,figure,value
rfe,bench_apb_reset_acknowledge_wait_states,5
rfe,bench_core_reset_read_error,19
rfe,bench_core_reset_read_served,22
rfe,bench_cycles,34520
rfe,bench_dense_cycles,16382
rfe,bench_mac_lanes,8
rfe,bench_query_interval_cycles,16468
rfe,bench_virus_end_ns,16659
rfe,bench_virus_start_ns,15750.9
rfe,cell_area_um2,6487.87
rfe,core_area_um2,67888.3
rfe,dense_phase_cycles,131056
rfe,die_area_um2,70302.5
rfe,excepted_endpoints,170
rfe,exceptions,13
rfe,hold_slack_ns,0.010265
rfe,max_delays_ns,0.94117
rfe,period_ns,0.94117
rfe,power_mw,111.837
rfe,query_interval_ratio,1.00513
rfe,setup_slack_ns,0.001946
rfe,synth_cells,38669
rfe,timed_endpoints,33943
rfe,wire_length_um,520306
rfe_shard,bench_apb_reset_acknowledge_wait_states,5
rfe_shard,bench_core_reset_read_error,19
rfe_shard,bench_core_reset_read_served,22
rfe_shard,bench_cycles,34520
rfe_shard,bench_dense_cycles,16382
rfe_shard,bench_mac_lanes,8
rfe_shard,bench_query_interval_cycles,16468
rfe_shard,bench_virus_end_ns,16659
rfe_shard,bench_virus_start_ns,15750.9
rfe_shard,cell_area_um2,4516.21
rfe_shard,core_area_um2,11286.6
rfe_shard,die_area_um2,11758.4
rfe_shard,excepted_endpoints,0
rfe_shard,exceptions,3
rfe_shard,hold_slack_ns,0.002065
rfe_shard,period_ns,0.94117
rfe_shard,power_mw,20.3364
rfe_shard,setup_slack_ns,0.012328
rfe_shard,synth_cells,24005
rfe_shard,timed_endpoints,30630
rfe_shard,wire_length_um,158370
