# bm25_part for the implementation flow: func and bist paths together at 1 ns
source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 1000 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold at the SRAMs gets 10 ps more here than elsewhere. Flat timing of the
# top read hold at a bank SRAM's write data 7.7 ps worse than the partition
# alone, and the same 10 ps on every endpoint took 5,000 more hold buffers,
# most of them on scan paths, and 1.4 points of utilization.
set_clock_uncertainty -hold 18 [get_pins -hierarchical *u_macro/clk]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk rst_n post_valid post_cfg post_mask* post_data* post_idf* res_ready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_en scan_in* mbist_mode mbist_start}]
set_load 5.0 [all_outputs]

# Fanout is held to 40 loads, so that repair splits wide nets into trees.
# One 60-load net, spread over 39 x 15 um with about 300 vias, reached
# 338 ps of slew at the fast corner on the routed partition while its
# global-route estimate stayed inside the limit (run record "Partition rebuilt from an empty build, with repair margins at global route").
set_max_fanout 40 [current_design]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its arcs carry 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# posting, command and result ports
# The unit's share of the period is 600 ps, as in the functional mode.
# The earliest input is 25 ps ahead of the sign-off constraints' edge. On
# the routed partition the port reference here arrived 11.6 ps later at the
# slow corner than sign-off's in shift, and scan_in[0] into its first flop
# read +19.1 ps of hold here and -6.5 ps at sign-off (run record "Rebuild for the partition outline, the south test pins and the merge keys").
set outside [at_mean_arrival clk]
set early_input -25
set inputs [get_ports {rst_n post_valid post_cfg post_mask* post_data* post_idf* res_ready}]
set outputs [get_ports {post_credit* part_ack res_valid res_last res_score* res_index*}]
set_input_delay {*}$outside -max 600 $inputs
set_input_delay {*}$outside -min $early_input $inputs
set_output_delay {*}$outside -max 600 $outputs
set_output_delay {*}$outside -min 0 $outputs

# test ports, with the functional pins' budget
set test_inputs [get_ports {scan_in* mbist_start}]
set test_outputs [get_ports {scan_out* mbist_done mbist_fail*}]
set_input_delay {*}$outside -max 600 $test_inputs
set_input_delay {*}$outside -min $early_input $test_inputs
set_output_delay {*}$outside -max 600 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# scan_en is left free, so that repair sees the gated registers and the
# shift paths. It only changes around a shift at the 100 MHz scan clock, so
# its setup gets the shift mode's window, ten flow periods less the test
# budget of 4.5 ns, and its hold stays on the launch edge.
set_input_delay {*}$outside -max 4500 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]

# mbist_mode enters only the two-flop synchronizer, whose output drives the
# collar selects and the BIST engine as a register. The pin's own path is
# bounded to one period, as for an asynchronous input.
set_input_delay -clock clk 0 [get_ports mbist_mode]
set_max_delay -ignore_clock_latency -from [get_ports mbist_mode] 1000
set_false_path -hold -from [get_ports mbist_mode]
