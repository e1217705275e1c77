source [file dirname [info script]]/../lib/kit.tcl
source [file dirname [info script]]/setup.tcl
load_stage
read_constraints

# clock wires on M5, which has a third of the platform's estimate of resistance
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40
set_propagated_clock [all_clocks]
repair_clock_nets

estimate_parasitics -placement
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_skew
report_stage_figures
report_worst_slack -min

save_stage
