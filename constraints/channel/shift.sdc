# clk at the shift rate
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# mode
# scan_en is high while the chains shift
set_case_analysis 1 [get_ports scan_en]
# test_mode is high in test, so clamps pass, clock gates open and resets stay inactive
set_case_analysis 1 [get_ports test_mode]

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

# scan, 20% of the shift period
set_input_delay {*}$outside -max 8.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 8.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# functional ports
# they carry no data while the chains shift, so each is bounded to one shift period, with no hold relation
set functional_inputs [get_ports -filter "direction == input" {rst_n in_* phase* out_ready bist_*}]
set functional_outputs [get_ports -filter "direction == output" {in_ready mark_dropped out_* bist_read_data[*]}]
set_input_delay {*}$outside 0.0 $functional_inputs
set_output_delay {*}$outside 0.0 $functional_outputs
set_max_delay -ignore_clock_latency -from $functional_inputs 40.0
set_max_delay -ignore_clock_latency -to $functional_outputs 40.0
set_false_path -hold -from $functional_inputs
set_false_path -hold -to $functional_outputs
