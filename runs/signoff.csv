name,figure,value
tegmine_tl1,bench_cycles,5974
tegmine_tl1,bench_hit_bytes_per_cycle,31.936
tegmine_tl1,bench_hit_latency_cycles,7
tegmine_tl1,bench_mismatch_flag_cycles,2
tegmine_tl1,bench_miss_lines_per_cycle,0.2836
tegmine_tl1,bench_scrub_bank_step_cycles,1024
tegmine_tl1,bench_scrub_copy_step_cycles,1024
tegmine_tl1,bench_scrub_tag_step_cycles,516
tegmine_tl1,cell_area_um2,9509.41
tegmine_tl1,cell_power_mw,28.2491
tegmine_tl1,core_area_um2,42096.5
tegmine_tl1,die_area_um2,44352.4
tegmine_tl1,excepted_endpoints,4
tegmine_tl1,exceptions,6
tegmine_tl1,hold_slack_ns,0.009086
tegmine_tl1,max_delays_ns,0.4
tegmine_tl1,period_ns,1
tegmine_tl1,power_mw,90.9275
tegmine_tl1,setup_slack_ns,0.039732
tegmine_tl1,synth_cells,45754
tegmine_tl1,timed_endpoints,56036
tegmine_tl1,wire_length_um,796116
