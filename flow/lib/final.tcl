source [file dirname [info script]]/kit.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/$::env(LEVEL)/setup.tcl
load_stage_corners {slow fast}
read_constraints_propagated

# database, layout and netlist before extraction, which drops the router's patches
save_stage
write_verilog -remove_cells [get_lib_cells {*/FILLER* */TAPCELL*}] $::env(STAGE_OUT).v

# extracted parasitics, read for each corner alone; a route left with shorts is still timed
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -allow_connection_faults
write_spef $::env(STAGE_OUT).spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_OUT).spef
}

report_corner_timing {slow fast}
report_clock_latency
report_clock_skew
report_macro_clock_lead {slow fast}
report_macro_hold_buffers
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
report_cell_count
