source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the srams have a typical view only, so they carry twice the derate; they stand here only in a flat run
set srams [get_lib_cells -quiet {*/fakeram7_64x256 */fakeram_256x64 */fakeregfile_128x64}]
if {[llength $srams]} {
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams
}

# functional mode holds the scan enable low, which also opens the clock gates' test input
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# parser, west edge
set_input_delay {*}$outside -max 650 [get_ports {hdr_valid hdr_data[*] hdr_len[*]}]
set_input_delay {*}$outside -min 0 [get_ports {hdr_valid hdr_data[*] hdr_len[*]}]
set_output_delay {*}$outside -max 650 [get_ports hdr_ready]
set_output_delay {*}$outside -min 0 [get_ports hdr_ready]

# results, east edge
set_output_delay {*}$outside -max 450 [get_ports {act_valid act_action[*] act_hit[*] act_index[*]}]
set_output_delay {*}$outside -min 0 [get_ports {act_valid act_action[*] act_hit[*] act_index[*]}]

# time tick, north edge
set_input_delay {*}$outside -max 500 [get_ports tick]
set_input_delay {*}$outside -min 0 [get_ports tick]

# register ring, north edge
set_input_delay {*}$ring_outside -max 1800 [get_ports {ring_in_valid ring_in_sof ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_sof ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 1800 [get_ports {ring_out_valid ring_out_sof ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_sof ring_out_data[*]}]

# scan, south edge; the top's chains 10 and 11 hold the ring node's flops and run on ring_clk
set ring_chains {10 11}
set clk_scan_in {}
set clk_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set bit 0} {$bit < [llength [get_ports scan_in[*]]]} {incr bit} {
  if {$bit in $ring_chains} {
    lappend ring_scan_in "scan_in\[$bit\]"
    lappend ring_scan_out "scan_out\[$bit\]"
  } else {
    lappend clk_scan_in "scan_in\[$bit\]"
    lappend clk_scan_out "scan_out\[$bit\]"
  }
}
set_input_delay {*}$outside -max 400 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 400 [get_ports $clk_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$outside -max 400 [get_ports $clk_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$ring_outside -max 1600 [get_ports $ring_scan_in]
set_input_delay {*}$ring_outside -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$ring_outside -max 1600 [get_ports $ring_scan_out]
set_output_delay {*}$ring_outside -min 0 [get_ports $ring_scan_out]

# rst_n and ring_rst_n are asynchronous at the pins and reach only the first stage of their own
# synchronizer, so they get a bound of one clk period and no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# hold of an asynchronous input is covered by the two-flop synchronizer
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clk and ring_clk are asynchronous; the hub and the ring node cross by a request and acknowledge
# handshake with the data held until acknowledged, so one clk period bounds every crossing
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# hold across the asynchronous crossing is covered by the synchronizers
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
