source [file dirname [file normalize [info script]]]/../lib/kit.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/manas_acl/setup.tcl
source $flow_dir/manas_acl/balance.tcl
load_stage_corners {slow fast}
set_upper_layer_rc
read_constraints
set block [ord::get_db_block]

# Port buffers of the north and south edges go into the edge strips at their ports: the wires over
# the partitions, where no cell can stand, are then driven by a buffer at either end.
set die [$block getDieArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$pin yMin] > [$die yMin] && [$pin yMax] < [$die yMax]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set y [expr {[$pin yMin] > [$die yMin] ? [$die yMax] - [dbu $port_buffer_inset] : [$die yMin] + [dbu $port_buffer_inset] - [[$inst getMaster] getHeight]}]
  $inst setLocation [$pin xMin] $y
  incr moved
}
detailed_placement
puts "clock: $moved port buffers moved to their ports"

# band geometry: the gaps above and below the counter carry the trunk to the partitions' clock pins
set counter [[$block findInst u_counter] getBBox]
set north_gap_y [expr {([$counter yMax] + [[[$block findInst u_match0] getBBox] yMin]) / 2}]
set south_gap_y [expr {([[[$block findInst u_match2] getBBox] yMax] + [$counter yMin]) / 2}]
set band_y [expr {([$counter yMin] + [$counter yMax]) / 2}]
set west_end_x [expr {[$counter xMin] / 2}]
set east_end_x [expr {([$counter xMax] + [[$block getDieArea] xMax]) / 2}]
set gap_middle_x [expr {([$counter xMin] + [$counter xMax]) / 2}]

proc clock_buffer {master name input x y} {
  set inst [clock_cell $master $name $input $x $y]
  return [[$inst findITerm Y] getNet]
}

proc pin_x {inst_name} {
  lassign [box_centre [[[[ord::get_db_block] findInst $inst_name] findITerm clk] getBBox]] x y
  return $x
}

set clk [clock_port_net clk]
set clk_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]

# top registers move to one tap net per band end before the trunk exists; only these nets get a tree
set partition_pins {}
foreach side {west east} {
  set registers($side) [odb::dbNet_create $block clk_registers_$side]
  $registers($side) setSigType CLOCK
}
foreach iterm [$clk getITerms] {
  set inst [$iterm getInst]
  if {[$inst isBlock]} {
    lappend partition_pins $iterm
    continue
  }
  if {[$iterm isOutputSignal]} {
    continue
  }
  set side [expr {[lindex [$inst getLocation] 0] < $gap_middle_x ? "west" : "east"}]
  $iterm disconnect
  $iterm connect $registers($side)
}
foreach iterm $partition_pins {
  $iterm disconnect
}

# Trunk: the port's own driver reaches the root at the west band end, which drives a tap at the
# west mouth of each gap; that drives the pins there and a second tap halfway along the gap for
# the far pair. Three cells from the port keep the partitions' pins early, as their own insertion
# is long.
set root [clock_buffer $root_buffer clk_trunk_root $clk [expr {[$counter xMin] - [dbu 8.0]}] $band_y]
set near_x [expr {[pin_x u_match0] - [dbu 5.0]}]
set far_x [expr {($near_x + [pin_x u_match1]) / 2}]
foreach {gap y near_pins far_pins} [list north $north_gap_y {u_match0 u_counter} u_match1 south $south_gap_y u_match2 u_match3] {
  set near($gap) [clock_buffer $trunk_buffer clk_tap_${gap}_west $root $near_x $y]
  set far($gap) [clock_buffer $trunk_buffer clk_tap_${gap}_east $near($gap) $far_x $y]
  foreach name $near_pins {
    [[$block findInst $name] findITerm clk] connect $near($gap)
  }
  foreach name $far_pins {
    [[$block findInst $name] findITerm clk] connect $far($gap)
  }
}

# registers: a tap buffer at each band end, behind a delay line that the balance lengthens; the
# east one is fed along the north gap by buffers of its own, so that the far tap drives its pin
# alone. Unrepeated, that feed ran 230 um, and its delay moved by 100 ps between the global and the
# detailed route with the layers that the router took, so it has a repeater every trunk step.
set feed(west) $root
set feed(east) [clock_buffer $trunk_buffer clk_trunk_east $near(north) [expr {$near_x + [dbu 10.0]}] $north_gap_y]
set feed_start [expr {$near_x + [dbu 10.0]}]
set feed_end [$counter xMax]
set steps [expr {int(ceil(double($feed_end - $feed_start) / [dbu $trunk_step]))}]
for {set step 1} {$step < $steps} {incr step} {
  set x [expr {$feed_start + $step * ($feed_end - $feed_start) / $steps}]
  set feed(east) [clock_buffer $trunk_buffer clk_trunk_east_$step $feed(east) $x $north_gap_y]
}
foreach side {west east} {
  set tap_inst [odb::dbInst_create $block [[ord::get_db] findMaster $tap_buffer] clk_tap_$side]
  $tap_inst setLocation [expr {$side eq "west" ? $west_end_x : $east_end_x}] $band_y
  $tap_inst setPlacementStatus PLACED
  [$tap_inst findITerm A] connect $feed($side)
  [$tap_inst findITerm Y] connect $registers($side)
}

detailed_placement

# register trees below the taps, and the ring clock's own tree
clock_tree_synthesis -clk_nets {clk_registers_west clk_registers_east ring_clk} \
  -root_buf $tap_buffer -buf_list $clock_buffers -max_slew $clock_max_slew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# first balance on the placement's parasitics; the global route balances again on its own
balance_clock {
  detailed_placement
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# port delays from the built tree
read_constraints_propagated
estimate_parasitics -placement

report_flat_insertion

# setup and hold at both corners
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_flat_insertion
report_corner_timing {slow fast}
report_design_area
report_cell_count
save_stage
