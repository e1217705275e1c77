source [file dirname [file normalize [info script]]]/../lib/kit.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/manas_acl/setup.tcl
source $flow_dir/manas_acl/port_hold.tcl

# The port paths miss hold only at the slow corner, where the top's registers lie furthest above
# the whole chip's mean clock arrival. The fast corner is left out of this session, so that its
# port delays are not tightened too; delay cells only help its hold.
load_stage_corners {slow}
set_upper_layer_rc
read_constraints_propagated
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -allow_connection_faults
write_spef $::env(STAGE_OUT).spef
read_spef $::env(STAGE_OUT).spef
tighten_port_hold {slow}
report_corner_timing {slow}

set block [ord::get_db_block]
global_route -start_incremental

# ports timed against clk, by name
set clk_ports {}
foreach port [clk_input_ports] {
  dict set clk_ports [get_full_name $port] 1
}

# first pin back from the endpoint whose setup slack takes one more delay cell
proc delay_pin {path} {
  global eco_setup_reserve
  set pins {}
  foreach point [get_property $path points] {
    lappend pins [get_property $point pin]
  }
  foreach pin [lreverse $pins] {
    if {[get_property $pin direction] ne "input" || [[ord::get_db_block] findITerm [get_full_name $pin]] eq "NULL"} {
      continue
    }
    if {[get_property $pin slack_max] > $eco_setup_reserve} {
      return $pin
    }
  }
  return ""
}

# delay cells on the port paths below the hold margin, one a round at each endpoint
set added 0
set touched {}
for {set round 0} {$round < $eco_rounds} {incr round} {
  set paths {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    if {[dict exists $clk_ports [get_full_name [get_property $path startpoint]]]} {
      lappend paths $path
    }
  }
  if {[llength $paths] == 0} {
    break
  }
  set placed 0
  foreach path $paths {
    set pin [delay_pin $path]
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
  puts "eco: round $round, [llength $paths] port paths below $hold_margin ps, $placed delay cells"
  if {$placed == 0} {
    break
  }
}
puts "eco: $added delay cells"

# only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_hold_* [$inst getName]]} {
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
foreach name [lsort -unique $touched] {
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
report_corner_timing {slow}
report_design_area
report_cell_count
save_stage
