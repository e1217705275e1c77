source /opt/signoff/sdc.tcl

# clk, scan shift
create_clock -name clk -period 10000 [get_ports clk]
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

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# every port at 40% of the shift period
set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]

# The scan enable must settle within one shift period into and out of shift. Its latest delay
# replaces the one above and holds the top's 4000 ps port share and the top's tree to this
# partition.
set_input_delay {*}$outside -max 5100 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
