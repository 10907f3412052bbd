# bm25_unit implementation constraints: functional and BIST paths at 1.0 GHz, scan_en free (ps, fF)

# clk at 1.0 GHz
create_clock -name clk -period 1000 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Port groups
set stream_in  [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast rst_n}]
set stream_out [get_ports s_axis_tready]
set result_in  [get_ports m_axis_tready]
set result_out [get_ports {m_axis_tdata[*] m_axis_tuser m_axis_tvalid m_axis_tlast}]
set scan_in    [get_ports {scan_en scan_in[*]}]
set scan_out   [get_ports {scan_out[*]}]
set bist_in    [get_ports {mbist_mode mbist_start mbist_sel[*]}]
set bist_out   [get_ports {mbist_done mbist_fail mbist_sel_fail}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [concat $stream_in $result_in]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [concat $scan_in $bist_in]
set_load 5 [concat $stream_out $result_out $scan_out $bist_out]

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

# Scan pins, south edge
# The scan ports carry the 4.5 ns shift budget, so their setup is checked ten
# cycles out and their hold at the launch edge, as at 100 MHz.
set_input_delay {*}$outside -max 4500 $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max 4500 $scan_out
set_output_delay {*}$outside -min 0 $scan_out
set_multicycle_path -setup 10 -from $scan_in
set_multicycle_path -hold 9 -from $scan_in
set_multicycle_path -setup 10 -to $scan_out
set_multicycle_path -hold 9 -to $scan_out

# BIST pins, south edge
set_input_delay {*}$outside -max 400 $bist_in
set_input_delay {*}$outside -min 0 $bist_in
set_output_delay {*}$outside -max 400 $bist_out
set_output_delay {*}$outside -min 0 $bist_out

# The BIST status holds from mbist_done until the next start or reset.
set_false_path -to $bist_out

# mbist_start is asynchronous and enters through a two-flop synchronizer.
# Its delay to the first stage is bounded to one period, and hold has no
# meaning. It has no relation to the clock's arrival at the registers, so
# its input delay counts from the clock's source.
set_input_delay -clock clk 0 [get_ports mbist_start]
set_max_delay 1000 -ignore_clock_latency -from [get_ports mbist_start]
set_false_path -hold -from [get_ports mbist_start]

# mbist_mode and mbist_sel are asynchronous as well. mbist_mode enters the
# reset block's two-flop synchronizer, and the partitions take its level
# from registers, so only its first stage is bounded here. mbist_sel has no
# synchronizer, and its bound to the selected fail bit's register makes
# mbist_sel_fail valid from the third edge after a change.
set_input_delay -clock clk 0 [get_ports {mbist_mode mbist_sel[*]}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {mbist_mode mbist_sel[*]}]
set_false_path -hold -from [get_ports {mbist_mode mbist_sel[*]}]
