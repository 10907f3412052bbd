# BM25 scoring unit, top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clk: scan shift at 100 MHz, functional and BIST at 1.0 GHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# posting and configuration stream, west edge
[[timing.port]]
name = ["s_axis_*", "rst_n"]
modes = ["func", "bist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# result stream, east edge
[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["clk"]
modes = ["func", "bist"]
driver = "BUFx4_ASAP7_75t_R"

# test pins outside shift
[[timing.port]]
name = ["scan_*", "mbist_*"]
modes = ["func", "bist"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# throughput, latency, scan and BIST figures printed by the bench
[[goal]]
figure = "bench_postings_per_cycle"
min = 14.0

[[goal]]
figure = "bench_max_posting_latency_cycles"
max = 15

[[goal]]
figure = "bench_max_scan_cycles"
max = 8400

[[goal]]
figure = "bench_max_bist_cycles"
max = 3000
