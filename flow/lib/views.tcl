source [file dirname [info script]]/kit.tcl
source $flow_dir/$::env(LEVEL)/setup.tcl
load_stage

# The constraints come without set_driving_cell, which the model would count into every arc.
read_constraints
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
write_timing_model -library_name $::env(LEVEL)_slow -cell_name $::env(LEVEL) $::env(VIEW_LIB)
