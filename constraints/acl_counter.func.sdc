source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register files have a typical view only, so they carry twice the derate at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64}]

# functional mode holds the scan enable low, which also opens the clock gates' test input
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# reset from the top reset register
set_input_delay {*}$outside -max 350 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# counter updates from the four match update registers, length from the top length line
set_input_delay {*}$outside -max 500 [get_ports {upd_valid[*] upd_index[*] upd_len[*]}]
set_input_delay {*}$outside -min 0 [get_ports {upd_valid[*] upd_index[*] upd_len[*]}]
set_output_delay {*}$outside -max 650 [get_ports upd_stall]
set_output_delay {*}$outside -min 0 [get_ports upd_stall]

# window ticks and window length from the top
set_input_delay {*}$outside -max 500 [get_ports {tick cfg_window[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tick cfg_window[*]}]

# burst flips to the four match partitions
set_output_delay {*}$outside -max 800 [get_ports {flip_valid[*] flip_kind[*] flip_index[*] flip_epoch[*]}]
set_output_delay {*}$outside -min 0 [get_ports {flip_valid[*] flip_kind[*] flip_index[*] flip_epoch[*]}]

# result feedthrough of the west match partitions to the top merge register
set_input_delay {*}$outside -max 500 [get_ports {res_in_valid[*] res_in_hit[*] res_in_index[*] res_in_action[*]}]
set_input_delay {*}$outside -min 0 [get_ports {res_in_valid[*] res_in_hit[*] res_in_index[*] res_in_action[*]}]
set_output_delay {*}$outside -max 650 [get_ports {res_out_valid[*] res_out_hit[*] res_out_index[*] res_out_action[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_out_valid[*] res_out_hit[*] res_out_index[*] res_out_action[*]}]

# configuration port to and from the hub
set_input_delay {*}$outside -max 400 [get_ports {cfg_in_valid cfg_in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_in_valid cfg_in_data[*]}]
set_output_delay {*}$outside -max 650 [get_ports {cfg_out_valid cfg_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_out_valid cfg_out_data[*]}]

# scan enable
set_input_delay {*}$outside -max 400 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# scan data passes straight through the top, so the top's 400 ps port share and up to 300 um of unrepeated M7 come first
set_input_delay {*}$outside -max 700 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 700 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
