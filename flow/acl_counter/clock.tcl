source [file dirname [info script]]/../lib/kit.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/acl_counter/setup.tcl
load_stage_corners {slow fast}
read_constraints

# register file clock gates wait off the net while the register tree is built
set clock_net [clock_port_net clk]
set sram_gates [detach_macro_clock_gates $clock_net]

# register tree, clock wires estimated on M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_slew $clock_max_slew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
repair_clock_nets

# root at the port, so that the port drives a short wire to it and to the branches below
move_root_to_port clk

# the flip registers at the corners would come late off the far leaves, which their outputs can't spare
hang_on_own_leaves [region_registers flip_registers_*] $port_leaf_buffer

# The banks stand at the east and west ends, up to 110 um from the port. The clock gates at the
# register files' ports are the leaves, and each end has a branch of its own from the port, so that
# the register files are clocked ahead of the registers and keep hold at their inputs without repair.
build_end_clock_branches clk [dict keys $sram_gates] $sram_branch_buffer $sram_branch_reach
set_dont_touch [get_cells {macro_clock_* port_clock_leaf_*}]
keep_macro_clock_gates $sram_gates

read_constraints_propagated
estimate_parasitics -placement
report_clock_latency
report_macro_clock_lead {slow fast}

# port delays from the built tree, then setup and hold at both corners
read_constraints_propagated
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_latency
report_clock_skew
report_macro_clock_lead {slow fast}
report_macro_hold_buffers
report_corner_timing {slow fast}
report_design_area
report_cell_count
save_stage
