name,figure,value
gju,bench_bist_cycles,2565
gju,bench_lanes,2
gju,bench_period_ascending,512
gju,bench_period_descending,512
gju,bench_period_duplicates,512
gju,bench_period_foreign_key,512
gju,bench_period_foreign_key_256,512
gju,bench_period_interleaved,512
gju,bench_period_random_keys,512
gju,bench_period_read_order_above,512.08
gju,bench_period_read_order_below,512
gju,bench_period_single_key,512
gju,bench_period_table_above_4,512
gju,bench_period_table_above_40,530
gju,bench_period_table_above_512,766
gju,bench_run_cycles,511.94
gju,bench_steady_end_ns,11524
gju,bench_steady_start_ns,3333
gju,cell_area_um2,23496.3
gju,core_area_um2,63382.2
gju,die_area_um2,65621.7
gju,excepted_endpoints,3670
gju,exceptions,13
gju,hold_slack_ns,0.001729
gju,lane_cycles_per_run,1023.88
gju,max_delays_ns,2.5
gju,period_ns,1
gju,power_mw,134.337
gju,setup_slack_ns,0.00033
gju,synth_cells,126321
gju,timed_endpoints,191197
gju,wire_length_um,1.38615e+06
