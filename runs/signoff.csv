name,figure,value
vmu,bench_bist_cycles,3753
vmu,bench_hit_bytes_per_cycle,64
vmu,bench_hit_elements_per_cycle,4
vmu,bench_load_hit_latency_cycles,10
vmu,bench_miss_address_latency_cycles,10
vmu,bench_peak_from_ns,1673.9
vmu,bench_peak_to_ns,3952.3
vmu,bench_store_bytes_per_cycle,9.31
vmu,cell_area_um2,8898.77
vmu,core_area_um2,77696.2
vmu,die_area_um2,78979.3
vmu,excepted_endpoints,1582
vmu,exceptions,17
vmu,hold_slack_ns,0.003456
vmu,max_delays_ns,0.938
vmu,period_ns,0.938
vmu,power_mw,170.783
vmu,setup_slack_ns,-0.005748
vmu,synth_cells,51497
vmu,timed_endpoints,94300
vmu,wire_length_um,864328
vmu_bank,bench_bist_cycles,3753
vmu_bank,bench_hit_bytes_per_cycle,64
vmu_bank,bench_hit_elements_per_cycle,4
vmu_bank,bench_load_hit_latency_cycles,10
vmu_bank,bench_miss_address_latency_cycles,10
vmu_bank,bench_peak_from_ns,1673.9
vmu_bank,bench_peak_to_ns,3952.3
vmu_bank,bench_store_bytes_per_cycle,9.31
vmu_bank,cell_area_um2,3866.53
vmu_bank,core_area_um2,8935.56
vmu_bank,die_area_um2,9362.93
vmu_bank,excepted_endpoints,0
vmu_bank,exceptions,10
vmu_bank,hold_slack_ns,0.007327
vmu_bank,period_ns,0.938
vmu_bank,power_mw,31.3608
vmu_bank,setup_slack_ns,0.005984
vmu_bank,synth_cells,23316
vmu_bank,timed_endpoints,27280
vmu_bank,wire_length_um,199834
