source [file dirname [info script]]/kit.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/$::env(LEVEL)/setup.tcl
source $flow_dir/$::env(LEVEL)/eco.tcl
source $::env(ECO_HOOK)
load_stage_corners {slow fast}
read_constraints_propagated
set block [ord::get_db_block]
set out_dir [file dirname $::env(STAGE_OUT)]
report_corner_timing {slow fast}

# start cells and their masters, to count what the ECO adds, removes and resizes
remove_fillers
set start_master [dict create]
set start_place [dict create]
foreach inst [$block getInsts] {
  dict set start_master [$inst getName] [[$inst getMaster] getName]
  dict set start_place [$inst getName] [$inst getLocation]
}

# The changed registers' next-state cones are copied whole from the resynthesized netlist beside
# the routed cells. Reading that netlist back keeps every routed cell that is proved equal to a
# copied one, so the forwarding selects and the adders stay and only the changed compare comes in.
write_verilog $out_dir/eco_routed.v
exec $::env(PYTHON) $flow_dir/lib/eco_cones.py $out_dir/eco_routed.v $::env(ECO_NETLIST) $out_dir/eco_cones.v \
  $out_dir/eco_cones.txt {*}$eco_registers -- {*}[corner_libraries slow] >@ stdout
global_route -start_incremental
set changed_nets [eco_read_netlist $flow_design $out_dir/eco_cones.v]

# new cells move into the rows, every start cell stays
set added {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $start_master [$inst getName]]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed lose their wires and are routed again
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend rerouted [$net getName]
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend rerouted [$net getName]
    }
  }
}
set rerouted [lsort -unique $rerouted]
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_OUT)_drc.rpt -verbose 1
check_wiring

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -allow_connection_faults
write_spef $::env(STAGE_OUT)_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_OUT)_routed.spef
}
report_corner_timing {slow fast}

# The patch comes in at the drive and flavour that synthesis gave it, and it joins the loop at the
# window adder, whose nets had slack to spare and were left in RVT. Cells on paths that miss the
# aim take the SLVT flavour, from the endpoint back, one at a time, while hold at the fast corner
# keeps its margin. The flavours share a footprint, so no cell moves and the wires stay as routed.
proc faster_flavour {master} {
  return [regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_SL]
}
set swapped {}
set added_names [dict create]
foreach inst $added {
  dict set added_names [$inst getName] 1
}
for {set round 0} {$round < $eco_swap_rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -scene slow -slack_max $eco_setup_aim -group_path_count 1000 \
               -endpoint_path_count 1]
  set count 0
  set count 0
  set patched 0
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    set cells {}
    set through_patch 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[dict exists $added_names [get_full_name $cell]]} {
        set through_patch 1
      }
      set master [get_property $cell ref_name]
      if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master] || [faster_flavour $master] eq $master} {
        continue
      }
      lappend cells $cell
    }
    if {!$through_patch} {
      continue
    }
    incr patched
    foreach cell [lreverse $cells] {
      if {[get_property $endpoint slack_max] >= $eco_setup_aim} {
        break
      }
      set master [get_property $cell ref_name]
      replace_cell $cell [faster_flavour $master]
      if {[get_property $endpoint slack_min] < $eco_hold_margin} {
        replace_cell $cell $master
        continue
      }
      lappend swapped [get_full_name $cell]
      incr count
    }
  }
  puts "eco: round $round, $patched endpoints through the patch under $eco_setup_aim ps of setup, $count cells to SLVT"
  if {$count == 0} {
    break
  }
}
report_corner_timing {slow fast}
report_checks -path_delay max -scene slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -scene fast -group_path_count 10 -endpoint_path_count 1 -format end

# what changed
set removed {}
set resized 0
set moved 0
foreach name [dict keys $start_master] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed $name
  } else {
    if {[[$inst getMaster] getName] ne [dict get $start_master $name]} {
      incr resized
    }
    if {[$inst getLocation] ne [dict get $start_place $name]} {
      incr moved
    }
  }
}
puts "eco: cells added [llength $added], removed [llength $removed], resized $resized, moved $moved"
puts "eco: nets rerouted [llength $rerouted], nets with other pins $changed_nets"
set file [open $::env(STAGE_OUT)_changes.txt w]
puts $file "cells_added [llength $added]"
puts $file "cells_removed [llength $removed]"
puts $file "cells_resized $resized"
puts $file "cells_moved $moved"
puts $file "nets_rerouted [llength $rerouted]"
foreach inst $added {
  puts $file "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name [lsort $removed] {
  puts $file "removed $name"
}
foreach name $rerouted {
  puts $file "rerouted $name"
}
close $file

report_design_area
report_cell_count
save_stage
