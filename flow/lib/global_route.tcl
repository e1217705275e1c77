source [file dirname [info script]]/kit.tcl
source $flow_dir/$::env(LEVEL)/setup.tcl
load_stage_corners {slow fast}
read_constraints_propagated

set_global_routing_layer_adjustment $flow_min_layer-$flow_max_layer $route_adjustment
global_route -guide_file $::env(STAGE_OUT).guide -congestion_report_file $::env(STAGE_OUT)_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_timing {slow fast}

# repair on the global routes, which are updated only where cells moved
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -guide_file $::env(STAGE_OUT).guide \
  -congestion_report_file $::env(STAGE_OUT)_congestion.rpt

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout
report_clock_skew
report_corner_timing {slow fast}
report_design_area
report_cell_count
save_stage
