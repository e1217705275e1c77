source [file dirname [info script]]/kit.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/$::env(LEVEL)/setup.tcl
load_stage_corners {slow fast}
read_constraints_propagated
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -allow_connection_faults
write_spef $::env(STAGE_OUT)_routed.spef
read_spef $::env(STAGE_OUT)_routed.spef
report_corner_timing {slow fast}
set block [ord::get_db_block]
global_route -start_incremental
set touched {}

# Hold at the fast corner falls by a few picoseconds from global route to the routed wires, where
# repair left its margin. An endpoint below the ECO's margin gets a delay cell at the first pin back
# from it whose setup slack can take one, a round at a time.
proc delay_pin {path reserve} {
  set pins {}
  foreach point [get_property $path points] {
    lappend pins [get_property $point pin]
  }
  foreach pin [lreverse $pins] {
    if {[get_property $pin direction] ne "input" || [[ord::get_db_block] findITerm [get_full_name $pin]] eq "NULL"} {
      continue
    }
    if {[get_property $pin slack_max] > $reserve} {
      return $pin
    }
  }
  return ""
}
set added 0
for {set round 0} {$round < $eco_rounds} {incr round} {
  set paths [find_timing_paths -path_delay min -scene fast -slack_max $eco_hold_margin -group_path_count 1000 -endpoint_path_count 1]
  set placed 0
  foreach path $paths {
    set pin [delay_pin $path $eco_setup_reserve]
    if {$pin eq ""} {
      puts "eco: no setup slack for a delay cell on the path to [get_full_name [get_property $path endpoint]]"
      continue
    }
    set iterm [$block findITerm [get_full_name $pin]]
    lappend touched [[$iterm getNet] getName]
    lassign [box_centre [$iterm getBBox]] x y
    insert_buffer -buffer_cell $eco_delay_buffer -load_pins $pin -buffer_name eco_hold_ -net_name eco_hold_ \
      -location [list [microns $x] [microns $y]]
    incr added
    incr placed
  }
  puts "eco: round $round, [llength $paths] endpoints below $eco_hold_margin ps of hold, $placed delay cells"
  if {$placed == 0} {
    break
  }
}
puts "eco: $added delay cells"

# The route leaves scan_en untimed. Shift-mode sign-off times it and asks for a buffer between every
# input port and its logic, which the match partition's hold repair left out, with four scan flops
# and four of its buffers on the port net itself. Its earliest paths into the scan flops also miss
# hold by up to 11 ps against a port delay of 0, so one buffer at the pin takes over every load of
# the port net in both partitions.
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

# only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of the nets that lost a pin go, and the router joins them again with the new nets
foreach name [lsort -unique [concat $touched [$port_net getName]]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_OUT)_drc.rpt -verbose 1
check_wiring

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -allow_connection_faults
write_spef $::env(STAGE_OUT).spef
read_spef $::env(STAGE_OUT).spef
report_corner_timing {slow fast}

# Hold repair at global route leaves some scan input paths with more hold than they need at the fast
# corner and setup short at the slow one: on the gated register file build, seven hold buffers held
# 32 ps at the fast corner where setup missed by 21 ps. Their hold buffers take the SLVT flavour,
# one at a time from the endpoint back, while the endpoint keeps the hold margin. The flavours share
# a footprint, so the wires stay as routed. Sign-off times the port paths from a register clocked
# some 17 ps after the flow's mean arrival, so the aim is 25 ps.
set eco_setup_target 25.0
proc faster_flavour {master} {
  return [regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_SL]
}
set swapped 0
foreach path [find_timing_paths -path_delay max -scene slow -slack_max $eco_setup_target -group_path_count 1000 \
                -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  set buffers {}
  foreach point [get_property $path points] {
    set cell [get_cells -of_objects [get_property $point pin]]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[string match hold* $name] && [string match BUF* $master] && [faster_flavour $master] ne $master \
        && [get_property [get_property $point pin] direction] eq "output"} {
      lappend buffers $cell
    }
  }
  foreach cell [lreverse $buffers] {
    if {[get_property $endpoint slack_max] >= $eco_setup_target} {
      break
    }
    set master [get_property $cell ref_name]
    replace_cell $cell [faster_flavour $master]
    if {[get_property $endpoint slack_min] < $eco_hold_margin} {
      replace_cell $cell $master
      break
    }
    incr swapped
  }
}
puts "eco: $swapped hold buffers in the SLVT flavour"
report_corner_timing {slow fast}
report_design_area
report_cell_count
save_stage
