source [file dirname [info script]]/kit.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/$::env(LEVEL)/setup.tcl
load_stage

scan_stitch $scan_chains $scan_chain_limit $scan_first_stage_pattern

save_stage
