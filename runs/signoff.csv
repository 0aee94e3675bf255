name,figure,value
acc_engine,bench_cold_bytes,1536
acc_engine,bench_cold_cycles,1792
acc_engine,bench_cold_read_delay_cycles,60
acc_engine,bench_fp32_misaligned_bytes,65280
acc_engine,bench_fp32_misaligned_cycles,2725
acc_engine,bench_hit_bytes,65280
acc_engine,bench_hit_cycles,2720
acc_engine,bench_idle_from_ns,1239
acc_engine,bench_idle_to_ns,6948
acc_engine,bench_lanes,3
acc_engine,bench_repeat_four_bytes,2048
acc_engine,bench_repeat_four_cycles,1032
acc_engine,bench_repeat_one_bytes,2048
acc_engine,bench_repeat_one_cycles,1030
acc_engine,bench_rows_fp32_bytes,6144
acc_engine,bench_rows_fp32_cycles,256
acc_engine,bench_rows_int64_bytes,6144
acc_engine,bench_rows_int64_cycles,256
acc_engine,bench_rows_repeat_bytes,16128
acc_engine,bench_rows_repeat_cycles,672
acc_engine,bench_seven_fp32_bytes,5376
acc_engine,bench_seven_fp32_cycles,224
acc_engine,bench_split_fp32_0_mod_8_bytes,7112
acc_engine,bench_split_fp32_0_mod_8_cycles,297
acc_engine,bench_split_fp32_4_mod_8_bytes,7168
acc_engine,bench_split_fp32_4_mod_8_cycles,299
acc_engine,bench_split_fp32_descending_bytes,2304
acc_engine,bench_split_fp32_descending_cycles,96
acc_engine,bench_strided_fp32_bytes,12288
acc_engine,bench_strided_fp32_cycles,1024
acc_engine,bench_strided_fp64_bytes,4096
acc_engine,bench_strided_fp64_cycles,256
acc_engine,bench_workload_from_ns,15567
acc_engine,bench_workload_to_ns,22999
acc_engine,cell_area_um2,20111.7
acc_engine,core_area_um2,62249.5
acc_engine,die_area_um2,64393.1
acc_engine,excepted_endpoints,352
acc_engine,exceptions,8
acc_engine,hit_bytes_per_lane_cycle,8
acc_engine,hold_slack_ns,0.008813
acc_engine,max_delays_ns,1.142
acc_engine,period_ns,1.142
acc_engine,power_mw,167.478
acc_engine,setup_slack_ns,0.016041
acc_engine,synth_cells,133183
acc_engine,timed_endpoints,80212
acc_engine,wire_length_um,1.27856e+06
acc_engine_a1,bench_cold_bytes,1536
acc_engine_a1,bench_cold_cycles,1792
acc_engine_a1,bench_cold_read_delay_cycles,60
acc_engine_a1,bench_fp32_misaligned_bytes,65280
acc_engine_a1,bench_fp32_misaligned_cycles,2725
acc_engine_a1,bench_hit_bytes,65280
acc_engine_a1,bench_hit_cycles,2720
acc_engine_a1,bench_lanes,3
acc_engine_a1,bench_repeat_four_bytes,2048
acc_engine_a1,bench_repeat_four_cycles,1032
acc_engine_a1,bench_repeat_one_bytes,2048
acc_engine_a1,bench_repeat_one_cycles,1030
acc_engine_a1,bench_rows_fp32_bytes,6144
acc_engine_a1,bench_rows_fp32_cycles,256
acc_engine_a1,bench_rows_int64_bytes,6144
acc_engine_a1,bench_rows_int64_cycles,256
acc_engine_a1,bench_rows_repeat_bytes,16128
acc_engine_a1,bench_rows_repeat_cycles,672
acc_engine_a1,bench_seven_fp32_bytes,5376
acc_engine_a1,bench_seven_fp32_cycles,224
acc_engine_a1,bench_strided_fp32_bytes,12288
acc_engine_a1,bench_strided_fp32_cycles,1024
acc_engine_a1,bench_strided_fp64_bytes,4096
acc_engine_a1,bench_strided_fp64_cycles,256
acc_engine_a1,bench_workload_from_ns,15567
acc_engine_a1,bench_workload_to_ns,22999
acc_engine_a1,cell_area_um2,19896.1
acc_engine_a1,core_area_um2,62249.5
acc_engine_a1,die_area_um2,64393.1
acc_engine_a1,excepted_endpoints,352
acc_engine_a1,exceptions,8
acc_engine_a1,hit_bytes_per_lane_cycle,8
acc_engine_a1,hold_slack_ns,0.008713
acc_engine_a1,max_delays_ns,1.142
acc_engine_a1,period_ns,1.142
acc_engine_a1,setup_slack_ns,0.023615
acc_engine_a1,synth_cells,131814
acc_engine_a1,timed_endpoints,79978
acc_engine_a1,wire_length_um,1.27646e+06
