name,figure,value
bm25_part,bench_bist_cycles,2570
bm25_part,bench_posting_latency_cycles,15
bm25_part,bench_postings_per_cycle,14.35
bm25_part,bench_scan_cycles,8261
bm25_part,cell_area_um2,6933.4
bm25_part,core_area_um2,25960.9
bm25_part,die_area_um2,27390.2
bm25_part,excepted_endpoints,0
bm25_part,exceptions,6
bm25_part,hold_slack_ns,0.004191
bm25_part,period_ns,1
bm25_part,power_mw,66.2306
bm25_part,setup_slack_ns,0.007487
bm25_part,synth_cells,39591
bm25_part,timed_endpoints,43475
bm25_part,wire_length_um,319320
