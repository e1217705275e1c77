source [file dirname [info script]]/kit.tcl
source $flow_dir/$::env(LEVEL)/setup.tcl

# one corner a session, or the model takes the slow clock to output at every corner
load_stage_corners [list $::env(CORNER)]

# The constraints come without set_driving_cell, which the model would count into every arc.
read_constraints_propagated
if {[info exists ::env(SPEF)] && [file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
report_clock_latency

# The top's port timing needs the whole chip's mean clock arrival, so the registers' count and
# mean arrival from the clk pin go beside the timing view.
set registers [llength [get_cells -quiet -filter "ref_name !~ fake*" [all_registers -clock clk -edge_triggered]]]
set summary [open [file rootname $::env(VIEW_LIB)].clock w]
puts $summary [format "registers %d mean_arrival %.1f" $registers [mean_clock_arrival clk $::env(CORNER)]]
close $summary

write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) -cell_name $::env(LEVEL) $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
