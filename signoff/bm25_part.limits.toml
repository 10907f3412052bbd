# BM25 scoring partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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
