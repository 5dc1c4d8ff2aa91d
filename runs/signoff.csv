name,figure,value
tegmine_tl1,bench_cycles,5970
tegmine_tl1,bench_hit_bytes_per_cycle,31.968
tegmine_tl1,bench_hit_latency_cycles,7
tegmine_tl1,bench_mismatch_flag_cycles,2
tegmine_tl1,bench_miss_lines_per_cycle,0.2828
tegmine_tl1,bench_scrub_bank_step_cycles,2048
tegmine_tl1,bench_scrub_copy_step_cycles,2048
tegmine_tl1,bench_scrub_tag_step_cycles,1028
tegmine_tl1,cell_area_um2,9496.45
tegmine_tl1,cell_power_mw,27.3983
tegmine_tl1,core_area_um2,42096.5
tegmine_tl1,die_area_um2,44352.4
tegmine_tl1,excepted_endpoints,4
tegmine_tl1,exceptions,6
tegmine_tl1,hold_slack_ns,0.008962
tegmine_tl1,max_delays_ns,0.4
tegmine_tl1,period_ns,1
tegmine_tl1,power_mw,90.1565
tegmine_tl1,setup_slack_ns,0.058316
tegmine_tl1,synth_cells,46012
tegmine_tl1,timed_endpoints,56000
tegmine_tl1,wire_length_um,775220
tegmine_tl1_metal_eco,bench_cycles,5974
tegmine_tl1_metal_eco,bench_hit_bytes_per_cycle,31.936
tegmine_tl1_metal_eco,bench_hit_latency_cycles,7
tegmine_tl1_metal_eco,bench_mismatch_flag_cycles,2
tegmine_tl1_metal_eco,bench_miss_lines_per_cycle,0.2836
tegmine_tl1_metal_eco,bench_scrub_bank_step_cycles,1024
tegmine_tl1_metal_eco,bench_scrub_copy_step_cycles,1024
tegmine_tl1_metal_eco,bench_scrub_tag_step_cycles,516
tegmine_tl1_metal_eco,cell_area_um2,9496.45
tegmine_tl1_metal_eco,cell_power_mw,27.3832
tegmine_tl1_metal_eco,core_area_um2,42096.5
tegmine_tl1_metal_eco,die_area_um2,44352.4
tegmine_tl1_metal_eco,excepted_endpoints,4
tegmine_tl1_metal_eco,exceptions,6
tegmine_tl1_metal_eco,hold_slack_ns,0.008962
tegmine_tl1_metal_eco,max_delays_ns,0.4
tegmine_tl1_metal_eco,period_ns,1
tegmine_tl1_metal_eco,power_mw,90.1288
tegmine_tl1_metal_eco,setup_slack_ns,0.058322
tegmine_tl1_metal_eco,synth_cells,45959
tegmine_tl1_metal_eco,timed_endpoints,56000
tegmine_tl1_metal_eco,wire_length_um,775416
