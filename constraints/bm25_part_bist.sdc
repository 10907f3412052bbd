# bm25_part sign-off, memory BIST mode at 1.0 GHz
source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 1000 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan is off and the collars select the BIST engine in this mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports mbist_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk rst_n post_valid post_cfg post_mask* post_data* post_idf* res_ready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_en scan_in* mbist_mode mbist_start}]
set_load 5.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its arcs carry 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# posting, command and result ports
# The unit's share of the period is 600 ps, as in the functional mode.
set outside [at_mean_arrival clk]
set inputs [get_ports {rst_n post_valid post_cfg post_mask* post_data* post_idf* res_ready}]
set outputs [get_ports {post_credit* part_ack res_valid res_last res_score* res_index*}]
set_input_delay {*}$outside -max 600 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 600 $outputs
set_output_delay {*}$outside -min 0 $outputs

# test ports, with the functional pins' budget
set test_inputs [get_ports {scan_in* mbist_start}]
set test_outputs [get_ports {scan_out* mbist_done mbist_fail*}]
set_input_delay {*}$outside -max 600 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 600 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
