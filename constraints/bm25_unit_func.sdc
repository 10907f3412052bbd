# bm25_unit sign-off constraints, functional mode (ps, fF)

# clk at 1.0 GHz
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode pins
# Scan shift is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]

# Port groups
set stream_in  [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast rst_n}]
set stream_out [get_ports s_axis_tready]
set result_in  [get_ports m_axis_tready]
set result_out [get_ports {m_axis_tdata[*] m_axis_tuser m_axis_tvalid m_axis_tlast}]
set test_in    [get_ports {scan_in[*]}]
set test_out   [get_ports {scan_out[*] mbist_done mbist_fail mbist_sel_fail}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [concat $stream_in $result_in]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [concat $test_in [get_ports {mbist_mode mbist_start mbist_sel[*]}]]
set_load 5 [concat $stream_out $result_out $test_out]

# OCV derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Posting and configuration stream, west edge
set_input_delay {*}$outside -max 400 $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set_output_delay {*}$outside -max 400 $stream_out
set_output_delay {*}$outside -min 0 $stream_out

# Result stream, east edge
set_input_delay {*}$outside -max 500 $result_in
set_input_delay {*}$outside -min 0 $result_in
set_output_delay {*}$outside -max 500 $result_out
set_output_delay {*}$outside -min 0 $result_out

# Test pins, south edge
set_input_delay {*}$outside -max 400 $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max 400 $test_out
set_output_delay {*}$outside -min 0 $test_out

# Scan data moves only in shift, which has its own constraints.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# The BIST status holds from mbist_done until the next start or reset.
set_false_path -to [get_ports {mbist_done mbist_fail mbist_sel_fail}]

# mbist_start is asynchronous and enters through a two-flop synchronizer.
# Its delay to the first stage is bounded to one period, and hold has no
# meaning. It has no relation to the clock's arrival at the registers, so
# its input delay counts from the clock's source.
set_input_delay -clock clk 0 [get_ports mbist_start]
set_max_delay 1000 -ignore_clock_latency -from [get_ports mbist_start]
set_false_path -hold -from [get_ports mbist_start]

# mbist_mode enters the reset block's two-flop synchronizer like
# mbist_start, and no case analysis holds it here: the router, the merge
# tree and the partitions take its level from registers, so the mode is
# decided inside the unit and both sides of every collar are timed.
set_input_delay -clock clk 0 [get_ports mbist_mode]
set_max_delay 1000 -ignore_clock_latency -from [get_ports mbist_mode]
set_false_path -hold -from [get_ports mbist_mode]

# mbist_sel is asynchronous and has no synchronizer. Its paths to the
# selected fail bit's register are bounded to one period, so that register
# holds the new macro's bit from the second edge after a change and
# mbist_sel_fail from the third. Hold has no meaning.
set_input_delay -clock clk 0 [get_ports {mbist_sel[*]}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {mbist_sel[*]}]
set_false_path -hold -from [get_ports {mbist_sel[*]}]
