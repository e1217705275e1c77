source [file dirname [file normalize [info script]]]/setup.tcl
load_stage
set_upper_layer_rc
set timed [read_constraints]
set block [ord::get_db_block]

# clk trunk along the middle band: west end, north gap above the counter, east end
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set counter [[$block findInst u_counter] getBBox]
set north_pair_y [[[$block findInst u_match0] getBBox] yMin]
set band_y [expr {([$counter yMin] + [$counter yMax]) / 2}]
set gap_y [expr {([$counter yMax] + $north_pair_y) / 2}]
set die [$block getDieArea]
set west_x [expr {[$counter xMin] / 2}]
set east_x [expr {([$counter xMax] + [$die xMax]) / 2}]
set middle_x [expr {([$counter xMin] + [$counter xMax]) / 2}]

proc clock_buffer {name input x y} {
  global block trunk_master
  set inst [odb::dbInst_create $block $trunk_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

proc move_sinks {from to filter} {
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[{*}$filter $iterm]} {
      $iterm disconnect
      $iterm connect $to
    }
  }
}

proc is_partition {iterm} {
  return [[$iterm getInst] isBlock]
}

proc is_west_register {iterm} {
  global middle_x
  set inst [$iterm getInst]
  return [expr {![$inst isBlock] && [lindex [$inst getLocation] 0] < $middle_x}]
}

proc is_register {iterm} {
  return [expr {![[$iterm getInst] isBlock]}]
}

set clk [[$block findBTerm clk] getNet]

# top registers move to one tap net per band end before the trunk exists, and only these nets get a tree
set registers_west [odb::dbNet_create $block clk_registers_west]
set registers_east [odb::dbNet_create $block clk_registers_east]
move_sinks $clk $registers_west is_west_register
move_sinks $clk $registers_east is_register

set trunk_west [clock_buffer clk_trunk_west $clk $west_x $band_y]
set trunk_middle [clock_buffer clk_trunk_middle $trunk_west $middle_x $gap_y]
set trunk_east [clock_buffer clk_trunk_east $trunk_middle $east_x $band_y]

# partitions tap the trunk directly; their own trees carry the rest of the insertion
foreach {name tap} [list u_match0 $trunk_west u_match2 $trunk_west u_counter $trunk_middle \
  u_match1 $trunk_east u_match3 $trunk_east] {
  set iterm [[$block findInst $name] findITerm clk]
  $iterm disconnect
  $iterm connect $tap
}

set tap_west [odb::dbInst_create $block $trunk_master clk_tap_west]
set tap_east [odb::dbInst_create $block $trunk_master clk_tap_east]
foreach {inst input output x} [list $tap_west $trunk_west $registers_west $west_x $tap_east $trunk_east $registers_east $east_x] {
  $inst setLocation $x [expr {$band_y - [dbu 5.4]}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
}
detailed_placement

set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets {clk_registers_west clk_registers_east ring_clk} \
  -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

report_clock_latency -include_internal_latency
if {$timed} {
  repair_timing -hold -skip_pin_swap
  detailed_placement
  estimate_parasitics -placement
}
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage
