# bm25_unit sign-off constraints, scan shift (ps, fF)

# clk at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode pins
# Every scan flop takes its scan input and every clock gate is forced on.
set_case_analysis 1 [get_ports scan_en]
# mbist_mode is low during shift. The partitions' mode pins come from
# scan registers, so they follow the shifted data and stay timed.
set_case_analysis 0 [get_ports mbist_mode]

# Port groups
set inputs  [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast rst_n m_axis_tready scan_in[*] mbist_start mbist_sel[*]}]
set outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tuser m_axis_tvalid m_axis_tlast scan_out[*] mbist_done mbist_fail mbist_sel_fail}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [concat [get_ports clk] $inputs]
set_load 5 $outputs

# OCV derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port, tester timing
set_input_delay {*}$outside -max 4500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4500 $outputs
set_output_delay {*}$outside -min 0 $outputs
