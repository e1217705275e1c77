source [file dirname [info script]]/../lib/kit.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/acl_match/setup.tcl
load_stage_corners {slow fast}
read_constraints

# SRAM clock gates wait off the net while the register tree is built
set clock_net [clock_port_net clk]
set sram_leaves [detach_macro_clock_gates $clock_net]

# register tree, clock wires estimated on M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
repair_clock_nets
read_constraints_propagated
estimate_parasitics -placement
report_clock_latency

# SRAMs clocked ahead of the registers, each from the level of the tree that keeps hold at its inputs
choose_macro_clock_levels $sram_leaves $clock_net fast $sram_hold_target $sram_branch_buffer \
  $sram_top_level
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
