source flow/lib/kit.tcl
source flow/$::env(LEVEL)/setup.tcl
load_stage

# taps carry no logic, so the equivalence check takes the netlist without them
write_verilog -remove_cells [get_lib_cells {*/TAPCELL*}] $::env(NETLIST_OUT)
