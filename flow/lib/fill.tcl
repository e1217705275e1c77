source [file dirname [info script]]/kit.tcl
source $flow_dir/$::env(LEVEL)/setup.tcl
load_stage

# every row filled, taps kept
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage
