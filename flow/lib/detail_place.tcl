source [file dirname [info script]]/kit.tcl
source $flow_dir/$::env(LEVEL)/setup.tcl
load_stage
set timed [read_constraints]

# a buffer at every port, then slew, load and fanout, scan enable included, then setup with ideal clocks
buffer_ports
estimate_parasitics -placement
repair_design
if {$timed} {
  repair_timing -setup -skip_pin_swap
}

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage_figures
report_check_types -max_slew -max_capacitance -max_fanout

save_stage
