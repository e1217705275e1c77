source [file dirname [file normalize [info script]]]/../lib/kit.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/manas_acl/setup.tcl
source $flow_dir/manas_acl/balance.tcl
load_stage_corners {slow fast}
set_upper_layer_rc
read_constraints
set_propagated_clock [all_clocks]

set_global_routing_layer_adjustment $flow_min_layer-$flow_max_layer $route_adjustment
global_route -guide_file $::env(STAGE_OUT).guide -congestion_report_file $::env(STAGE_OUT)_congestion.rpt -verbose
estimate_parasitics -global_routing

# The trunk's long wires take other values on their routed layers than the placement estimated,
# so the levels are balanced again on the global routes.
global_route -start_incremental
balance_clock {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# port delays from the balanced tree
read_constraints_propagated
estimate_parasitics -global_routing
report_flat_insertion
report_corner_timing {slow fast}

# Repair on the global routes, which are updated only where cells moved. The long wires over the
# partitions came out of sign-off's extraction with up to a third more slew than the global routes
# foretold, so slew and load keep a margin.
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -guide_file $::env(STAGE_OUT).guide \
  -congestion_report_file $::env(STAGE_OUT)_congestion.rpt

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout
report_clock_skew
report_flat_insertion
report_corner_timing {slow fast}
report_design_area
report_cell_count
save_stage
