name,figure,value
bm25_part,bench_bist_cut_done_edge,7
bm25_part,bench_bist_cycles,2570
bm25_part,bench_bist_restart_cycles,8
bm25_part,bench_mode_ready_cycles,269
bm25_part,bench_posting_latency_cycles,15
bm25_part,bench_postings_per_cycle,14.35
bm25_part,bench_reset_ready_cycles,267
bm25_part,bench_scan_cycles,8261
bm25_part,bench_status_read_cycles,6
bm25_part,cell_area_um2,6955.93
bm25_part,core_area_um2,26507.5
bm25_part,die_area_um2,27951.3
bm25_part,excepted_endpoints,0
bm25_part,exceptions,6
bm25_part,hold_slack_ns,0.004868
bm25_part,period_ns,1
bm25_part,power_mw,66.3376
bm25_part,setup_slack_ns,0.017597
bm25_part,synth_cells,39533
bm25_part,timed_endpoints,43485
bm25_part,wire_length_um,317469
bm25_unit,bench_bist_cut_done_edge,7
bm25_unit,bench_bist_cycles,2570
bm25_unit,bench_bist_restart_cycles,8
bm25_unit,bench_mode_ready_cycles,269
bm25_unit,bench_posting_latency_cycles,15
bm25_unit,bench_postings_per_cycle,14.35
bm25_unit,bench_reset_ready_cycles,267
bm25_unit,bench_scan_cycles,8261
bm25_unit,bench_status_read_cycles,6
bm25_unit,cell_area_um2,8300.25
bm25_unit,core_area_um2,318953
bm25_unit,die_area_um2,321581
bm25_unit,excepted_endpoints,190
bm25_unit,exceptions,22
bm25_unit,hold_slack_ns,-0.018177
bm25_unit,max_delays_ns,1
bm25_unit,period_ns,1
bm25_unit,power_mw,549.297
bm25_unit,setup_slack_ns,-0.003398
bm25_unit,synth_cells,27847
bm25_unit,timed_endpoints,59012
bm25_unit,wire_length_um,882578
