# bm25_part clock for its timing views (ps)
create_clock -name clk -period 1000 [get_ports clk]
