source [file dirname [info script]]/../lib/kit.tcl
source [file dirname [info script]]/setup.tcl
load_stage
read_constraints
set_propagated_clock [all_clocks]

# cells that are not edited stay where they are
set edited {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend edited $inst
  }
}
source $::env(ECO_EDITS)
detailed_placement
foreach inst $edited {
  if {![catch {$inst getName}]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
global_connect

estimate_parasitics -placement
report_stage_figures
save_stage
