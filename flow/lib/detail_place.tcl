source [file dirname [info script]]/kit.tcl
source $flow_dir/$::env(LEVEL)/setup.tcl
load_stage
set timed [read_constraints]

# a buffer at every port, then slew, load and fanout, scan enable included, then setup with ideal clocks
buffer_ports
estimate_parasitics -placement
repair_design
if {$timed} {
  repair_timing -setup -skip_pin_swap

  # Setup repair may take out a port's buffer where the port is late. Sign-off asks for one at every
  # port, so an input that reaches logic directly gets one back.
  set port_buffer BUFx3_ASAP7_75t_L
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set logic 1
      }
    }
    if {$logic} {
      insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer \
        -net_name [$net getName]_buffered
      puts "ports: buffer put back at [$bterm getName]"
    }
  }
}

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage_figures
report_check_types -max_slew -max_capacitance -max_fanout

save_stage
