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

# Flat clock insertion: a partition's latest register is clocked at its pin's arrival plus its own
# insertion from its view, with the constraints' late derate. The view's arc leaves out the branches
# behind clock gates, which flat timing counts: on the release layout it gave the counter 573.1 ps
# where flat timing read 596.7, so the margin is 30 ps. Where the estimate passes the limit less the
# margin, the delay cell at the pin takes a stronger master, which clocks the pin a few picoseconds
# earlier and leaves the balance of the levels within half a stage.
set insertion_limit 595.0
set insertion_derate 1.05
set insertion_margin 30.0
set pin_fast_buffers {BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set touched {}
set resized {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set pin [get_pins [$inst getName]/clk]
  set view [partition_view [$master getName] lib slow]
  set latest [expr {[clock_arrival $pin slow] + $insertion_derate * [partition_insertion $view [get_property $pin slew_max]]}]
  puts [format "eco: %s latest register %.1f ps" [$inst getName] $latest]
  if {$latest <= $insertion_limit - $insertion_margin} {
    continue
  }
  set driver [net_driver [[$inst findITerm clk] getNet]]
  if {$driver eq "" || ![string match clk_delay_* [$driver getName]]} {
    puts "eco: [$inst getName] has no delay cell at its pin"
    continue
  }
  set cell [get_cells [$driver getName]]
  unset_dont_touch $cell
  foreach candidate $pin_fast_buffers {
    replace_cell $cell $candidate
    set latest [expr {[clock_arrival $pin slow] + $insertion_derate * [partition_insertion $view [get_property $pin slew_max]]}]
    puts [format "eco: %s with %s at its pin, latest register %.1f ps" [$inst getName] $candidate $latest]
    if {$latest <= $insertion_limit - $insertion_margin} {
      break
    }
  }
  set_dont_touch $cell
  lappend resized [$driver getName]
  lappend touched [[$driver findITerm A] getNet] [[$driver findITerm Y] getNet]
}
set touched [lmap net $touched {$net getName}]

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

# Setup at the slow corner by cell sizes alone, so that no delay cell goes. On the scan enable
# rebuild of the partitions a port path through the flow's own hold buffers missed by 0.6 ps at
# sign-off, and its hold had 88 ps in hand at the fast corner.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin $eco_setup_margin -sequence size -skip_pin_swap -skip_gate_cloning
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched [$net getName]
      }
    }
  }
}
puts "eco: [llength $resized] cells resized"

# only the new and the resized cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_hold_* [$inst getName]] && [$inst getName] ni $resized} {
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
