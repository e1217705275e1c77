source /opt/signoff/sdc.tcl

# clk, scan shift
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk, scan shift
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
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

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# scan chains 10 and 11 hold the ring node's flops and run on ring_clk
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

# clk ports at 40% of the shift period
set clk_inputs [get_ports [concat {hdr_valid hdr_data[*] hdr_len[*] tick scan_en} $clk_scan_in]]
set clk_outputs [get_ports [concat {hdr_ready act_valid act_action[*] act_hit[*] act_index[*]} $clk_scan_out]]
set_input_delay {*}$outside -max 4000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 4000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# register ring and its scan chains at 40% of the shift period
set ring_inputs [get_ports [concat {ring_in_valid ring_in_sof ring_in_data[*]} $ring_scan_in]]
set ring_outputs [get_ports [concat {ring_out_valid ring_out_sof ring_out_data[*]} $ring_scan_out]]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# rst_n and ring_rst_n are asynchronous at the pins and reach only the first stage of their own
# synchronizer, so they get a bound of one functional clk period and no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# hold of an asynchronous input is covered by the two-flop synchronizer
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The register crossings keep their bound of one functional clk period in shift, since the chains
# never cross between the domains. The scan enable is not among them: the tester drives it and
# both shift clocks from one timing set, so its clk delay also times the ring node's flops.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# hold across the asynchronous register crossing is covered by the synchronizers
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
