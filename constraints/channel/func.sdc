# clk
create_clock -name clk -period 8.49 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# mode
# scan_en is low in use, so the scan flops take their data inputs
set_case_analysis 0 [get_ports scan_en]
# test_mode is low in use, so clamps, clock gates and resets follow their controls
set_case_analysis 0 [get_ports test_mode]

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

# reset from the channel control, registered in the top
set_input_delay {*}$outside -max 4.2 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# samples and phase from the top slice
set sample_inputs [get_ports {in_valid in_i[*] in_q[*] in_mark in_bank in_len[*] phase_valid phase[*]}]
set_input_delay {*}$outside -max 4.2 $sample_inputs
set_input_delay {*}$outside -min 0.0 $sample_inputs
set_output_delay {*}$outside -max 4.2 [get_ports {in_ready mark_dropped}]
set_output_delay {*}$outside -min 0.0 [get_ports {in_ready mark_dropped}]

# entries to the top slice
set entry_outputs [get_ports {out_valid out_sym_i[*] out_sym_q[*] out_metric[*] out_code[*] out_interval[*] out_last out_bank}]
set_output_delay {*}$outside -max 4.2 $entry_outputs
set_output_delay {*}$outside -min 0.0 $entry_outputs
set_input_delay {*}$outside -max 4.2 [get_ports out_ready]
set_input_delay {*}$outside -min 0.0 [get_ports out_ready]

# bist collar
set bist_inputs [get_ports {bist_en bist_mem_en[*] bist_write_en bist_read_en bist_addr[*] bist_write_data[*] bist_read_select[*]}]
set_input_delay {*}$outside -max 4.2 $bist_inputs
set_input_delay {*}$outside -min 0.0 $bist_inputs
set_output_delay {*}$outside -max 4.2 [get_ports {bist_read_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_read_data[*]}]

# scan
# the chains move data only in shift, so here each scan port is bounded to one shift period, with no hold relation
set_input_delay {*}$outside 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside 0.0 [get_ports {scan_out[*]}]
set_max_delay -ignore_clock_latency -from [get_ports {scan_in[*]}] 40.0
set_max_delay -ignore_clock_latency -to [get_ports {scan_out[*]}] 40.0
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
