# clk
create_clock -name clk -period 8.49 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.24 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# crossings between clk and ring_clk
# every crossing passes a synchronizer or a transfer qualified by a synchronized enable, so its data
# must settle within a clk period and has no hold relation
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 8.49
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 8.49
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# mode
# scan_en is low in use, so the scan flops take their data inputs
set_case_analysis 0 [get_ports scan_en]
# test_mode is low in use, so clamps, clock gates and resets follow their controls
set_case_analysis 0 [get_ports test_mode]
# with test_mode at 0 the ring registers run on ring_clk alone, but the timer keeps the mux's test arc
set_disable_timing -from A1 -to X [get_cells u_ring_clock_mux/u_cell]

# clock tree slew
set_max_transition -clock_path 0.3 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# samples, west edge
set_input_delay {*}$outside -max 3.3 [get_ports {smp_valid[*] smp_i[*] smp_q[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {smp_valid[*] smp_i[*] smp_q[*]}]
set_output_delay {*}$outside -max 3.3 [get_ports {smp_ready[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {smp_ready[*]}]

# map port and frame strobe, north edge
set_input_delay {*}$outside -max 4.1 [get_ports {mac_map_valid mac_map_data[*] mac_frame mac_frame_len[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {mac_map_valid mac_map_data[*] mac_frame mac_frame_len[*]}]
set_output_delay {*}$outside -max 4.1 [get_ports mac_map_ready]
set_output_delay {*}$outside -min 0.0 [get_ports mac_map_ready]

# ranging reports, north edge
set_output_delay {*}$outside -max 4.1 [get_ports {rng_valid rng_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {rng_valid rng_data[*]}]
set_input_delay {*}$outside -max 4.1 [get_ports rng_ready]
set_input_delay {*}$outside -min 0.0 [get_ports rng_ready]

# symbol streams, east edge
set symbol_outputs [get_ports {sym_valid[*] sym_i[*] sym_q[*] sym_metric[*] sym_code[*] sym_interval[*] sym_last[*]}]
set_output_delay {*}$outside -max 3.7 $symbol_outputs
set_output_delay {*}$outside -min 0.0 $symbol_outputs
set_input_delay {*}$outside -max 3.7 [get_ports {sym_ready[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {sym_ready[*]}]

# register ring, southwest corner
set_input_delay {*}$ring_outside -max 20.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_data[*] ring_out_frame}]

# resets
# both assert asynchronously and release through a reset synchronizer: the assertion must reach
# every register within a period of its clock, and has no hold relation
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0.0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 8.49
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 8.49
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# scan
# the chains move data only in shift, so here each scan port is bounded to one shift period, with no hold relation
set_input_delay {*}$outside 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside 0.0 [get_ports {scan_out[*]}]
set_max_delay -ignore_clock_latency -from [get_ports {scan_in[*]}] 40.0
set_max_delay -ignore_clock_latency -to [get_ports {scan_out[*]}] 40.0
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
