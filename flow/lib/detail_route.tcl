source [file dirname [info script]]/kit.tcl
source $flow_dir/$::env(LEVEL)/setup.tcl
load_stage_corners {slow fast}
read_constraints_propagated
read_guides [file rootname $::env(STAGE_IN)].guide

detailed_route -output_drc $::env(STAGE_OUT)_drc.rpt -verbose 1
check_wiring
report_design_area
report_cell_count
save_stage
