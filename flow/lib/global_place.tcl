source [file dirname [info script]]/kit.tcl
source $flow_dir/$::env(LEVEL)/setup.tcl
load_stage

if {[read_constraints]} {
  global_placement -density $place_density -timing_driven
} else {
  global_placement -density $place_density
}
report_stage_figures

save_stage
