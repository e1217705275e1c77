source [file dirname [info script]]/kit.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/$::env(LEVEL)/setup.tcl
load_stage_corners {slow fast}
read_constraints_propagated
global_route -start_incremental

# The route leaves scan_en untimed. Shift-mode sign-off times it and asks for a buffer between every
# input port and its logic, which the match partition's hold repair left out, with four scan flops
# and four of its buffers on the port net itself. Its earliest paths into the scan flops also miss
# hold by up to 11 ps against a port delay of 0, so one buffer at the pin takes over every load of
# the port net in both partitions.
set block [ord::get_db_block]
set port_net [$block findNet scan_en]
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
lassign [box_centre $pin_box] pin_x pin_y
set core [$block getCoreArea]
set inset [dbu 2.0]
set buffer_x [expr {max([$core xMin] + $inset, min($pin_x, [$core xMax] - $inset))}]
set buffer_y [expr {max([$core yMin] + $inset, min($pin_y, [$core yMax] - $inset))}]
set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name eco_scan_en -net_name eco_scan_en \
  -location [list [microns $buffer_x] [microns $buffer_y]]]
puts "eco: scan_en drives [llength [$port_net getITerms]] pin through [get_full_name $buffer]"

# only the new cell moves
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_scan_en* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the port net's old wire goes, and the router joins the port and the new net again
if {[$port_net getWire] ne "NULL"} {
  odb::dbWire_destroy [$port_net getWire]
}
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_OUT)_drc.rpt -verbose 1
check_wiring

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -allow_connection_faults
write_spef $::env(STAGE_OUT).spef
read_spef $::env(STAGE_OUT).spef
report_corner_timing {slow fast}
report_design_area
report_cell_count
save_stage
