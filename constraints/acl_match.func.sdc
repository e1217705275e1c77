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

# the srams have a typical view only, so they carry twice the derate at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]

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

# header from the top issue register, budget of the farthest placement
set_input_delay {*}$outside -max 650 [get_ports {hdr_valid hdr_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {hdr_valid hdr_data[*]}]

# results to the counter feedthrough or the top delay register
set_output_delay {*}$outside -max 650 [get_ports {res_valid res_hit res_index[*] res_action[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_hit res_index[*] res_action[*]}]

# counter updates to the counter input register
set_output_delay {*}$outside -max 650 [get_ports {upd_valid upd_index[*]}]
set_output_delay {*}$outside -min 0 [get_ports {upd_valid upd_index[*]}]

# burst flips from the counter flip register
set_input_delay {*}$outside -max 350 [get_ports {flip_valid flip_kind[*] flip_index[*] flip_epoch}]
set_input_delay {*}$outside -min 0 [get_ports {flip_valid flip_kind[*] flip_index[*] flip_epoch}]

# configuration port to and from the hub
set_input_delay {*}$outside -max 500 [get_ports {cfg_in_valid cfg_in_data[*]}]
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
