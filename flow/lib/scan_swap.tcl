source [file dirname [info script]]/kit.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/$::env(LEVEL)/setup.tcl
load_stage

scan_swap_flops
global_connect
report_design_area

save_stage
