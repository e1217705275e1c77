source [file dirname [info script]]/../lib/kit.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/acl_match/setup.tcl

read_kit
read_verilog $::env(STAGE_IN)
link_design $flow_design

# outline fixed at RTL freeze
lassign [netlist_area] macro_area cell_area
lassign $die_size die_width die_height
set core_width [expr {$die_width - 2 * $core_margin}]

# four columns of field SRAMs and two channels set the least width
lassign [master_size fakeram7_64x256] sram_width sram_height
lassign [master_size fakeram_256x64] action_width action_height
set least_width [expr {4 * $sram_width + $macro_gap + 2 * $channel_min}]
if {$core_width < $least_width} {
  error "outline: the core is too narrow for the SRAM columns"
}
if {$die_height - 2 * $core_margin < 3 * $sram_height + 2 * $macro_gap + $strip_min} {
  error "outline: the core is too short for three field SRAMs and the logic strip"
}
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

set core [[ord::get_db_block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, cells %.0f um2, macros %.0f um2, %.1f%% before taps" \
  $die_width $die_height $core_width [expr {$core_y1 - $core_y0}] $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * ($core_y1 - $core_y0))}]]

# field SRAMs in facing pairs around two channels, pins (west edge at R0) toward the channel
set fields [sort_by_index [block_macros fakeram7_64x256]]
set action [block_macros fakeram_256x64]
if {[llength $fields] != 10 || [llength $action] != 1} {
  error "expected ten field SRAMs and one action SRAM, found [llength $fields] and [llength $action]"
}
set channel [expr {($core_width - 4 * $sram_width - $macro_gap) / 2.0}]
set column_x [list \
  $core_x0 \
  [expr {$core_x0 + $sram_width + $channel}] \
  [expr {$core_x0 + 2 * $sram_width + $channel + $macro_gap}] \
  [expr {$core_x1 - $sram_width}]]
set column_orient {MY R0 MY R0}
set column_fields {{0 1 2} {3 4} {5 6} {7 8 9}}
puts [format "channels: %.2f um between columns 1-2 and 3-4" $channel]

foreach x $column_x orient $column_orient members $column_fields {
  set row 0
  foreach field $members {
    place_block [lindex $fields $field] $x [expr {$core_y0 + $row * ($sram_height + $macro_gap)}] $orient
    incr row
  }
}

# action SRAM on the third column's free part, pins west toward the priority encoder
set action_x [expr {[lindex $column_x 2] + $sram_width - $action_width}]
set action_y [expr {$core_y0 + 2 * ($sram_height + $macro_gap)}]
place_block $action $action_x $action_y R0

# Each partial AND is placed in the channel of the five field SRAMs that it reads, so that the read
# data of one channel does not cross over the SRAMs to the other.
place_beside_macro_pins partial_and_lower u_and.u_lower.* $macro_halo
place_beside_macro_pins partial_and_upper u_and.u_upper.* $macro_halo

# pins by interface on the north edge, clock in the middle
set north_west [concat [port_bits hdr_valid] [port_bits hdr_data]]
place_edge_pins north 0.010 0.395 $north_west
place_edge_pins north 0.400 0.462 [concat [port_bits scan_en] [port_bits scan_in] [port_bits scan_out]]
place_edge_pins north 0.465 0.497 [concat [port_bits flip_valid] [port_bits flip_kind] [port_bits flip_index] [port_bits flip_epoch] \
  [port_bits upd_valid] [port_bits upd_index]]
place_edge_pins north 0.499 0.501 [port_bits clk]
place_edge_pins north 0.503 0.535 [concat [port_bits rst_n] [port_bits cfg_in_valid] [port_bits cfg_in_data] \
  [port_bits cfg_out_valid] [port_bits cfg_out_data]]
place_edge_pins north 0.750 0.990 [concat [port_bits res_valid] [port_bits res_hit] [port_bits res_index] [port_bits res_action]]
check_all_pins_placed

size_macro_clock_gates $sram_gate_master

# rows stop at the macro keep-outs, taps in every row
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage
