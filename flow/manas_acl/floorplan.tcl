source [file dirname [file normalize [info script]]]/setup.tcl

read_kit
read_partitions
read_verilog $::env(STAGE_IN)
link_design $flow_design
read_constraints

set block [ord::get_db_block]

# placement grid: partitions on a common multiple of the site width and the M3 and M5 pitches
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    set row_height [$site getHeight]
    break
  }
}
set grid_x [dbu 0.432]

proc snap_down {value step} {
  return [expr {($value / $step) * $step}]
}

proc partition_insts {} {
  global block slot
  set found {}
  foreach inst [$block getInsts] {
    if {[info exists slot([$inst getName])]} {
      lappend found [$inst getName] $inst
    }
  }
  return $found
}

array set part [partition_insts]
foreach name [array names slot] {
  if {![info exists part($name)]} {
    error "partition instance $name is missing from the netlist"
  }
}

# outline from the partitions' real outlines
set match_w [[$part(u_match0) getMaster] getWidth]
set match_h [[$part(u_match0) getMaster] getHeight]
set counter_w [[$part(u_counter) getMaster] getWidth]
set counter_h [[$part(u_counter) getMaster] getHeight]
set channel [dbu $channel_max]

# the gaps beside the counter take the full channel, the split between the pairs sets the aspect
set height_full [expr {2 * $match_h + $counter_h + 2 * $channel}]
set split [expr {round($height_full / $outline_aspect) - 2 * $match_w}]
set split [expr {min($split, $channel)}]
if {$split < 0} {
  error "the match partitions are too wide for a [format %.2f $outline_aspect]:1 outline"
}
set east_x [snap_down [expr {$match_w + $split}] $grid_x]
set die_w [expr {$east_x + $match_w}]

set gap [expr {(round($die_w * $outline_aspect) - 2 * $match_h - $counter_h) / 2}]
set gap [expr {min($gap, $channel)}]
set counter_y [snap_down [expr {$match_h + $gap}] $row_height]
set gap [expr {$counter_y - $match_h}]
set north_y [expr {$counter_y + $counter_h + $gap}]
set die_h [expr {$north_y + $match_h}]
set counter_x [expr {round(($die_w - $counter_w) / 2.0 / $grid_x) * $grid_x}]

puts [format "outline %.3f x %.3f um, aspect %.4f, split %.3f um, gaps %.3f um" \
  [microns $die_w] [microns $die_h] [expr {double($die_h) / $die_w}] \
  [microns [expr {$east_x - $match_w}]] [microns $gap]]

initialize_floorplan -die_area [list 0 0 [microns $die_w] [microns $die_h]] \
  -core_area [list 0 0 [microns $die_w] [microns $die_h]] -site $site_name
source $kit_dir/openRoad/make_tracks.tcl
set_layout_rules
set_upper_layer_rc

# partitions
set origin(north,west) [list 0 $north_y]
set origin(north,east) [list $east_x $north_y]
set origin(south,west) [list 0 0]
set origin(south,east) [list $east_x 0]
set origin(band,centre) [list $counter_x $counter_y]
foreach name [lsort [array names part]] {
  lassign $slot($name) row column orient
  lassign $origin($row,$column) x y
  place_macro -macro_name $name -location [list [microns $x] [microns $y]] -orientation $orient -exact
  $part($name) setPlacementStatus FIRM
}

# middle band and its ends
set band_y0 $match_h
set band_y1 $north_y
set west_x1 [expr {$counter_x - [dbu $band_keepout]}]
set east_x0 [expr {$counter_x + $counter_w + [dbu $band_keepout]}]

# rows stop at the partitions' keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
proc remove_rows {x0 y0 x1 y1} {
  global block
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      odb::dbRow_destroy $row
    }
  }
}

# the splits between the pairs are routing channels only
remove_rows $match_w 0 $east_x $match_h
remove_rows $match_w $north_y $east_x $die_h

# the gaps beside the counter keep their rows for repeaters, but global placement keeps logic out of them
foreach {y0 y1} [list $band_y0 $counter_y [expr {$counter_y + $counter_h}] $band_y1] {
  set gap_blockage [odb::dbBlockage_create $block $west_x1 $y0 $east_x0 $y1]
  $gap_blockage setSoft
}
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# power grid: cell rails and M5/M6 straps in the band, M7 to M9 over the whole top
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn_strap_pitch -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $pdn_strap_pitch -offset 1.5
add_pdn_stripe -grid top -layer M7 -width $pdn_m7_width -spacing 0.32 -pitch $pdn_strap_pitch -offset 3.0
add_pdn_stripe -grid top -layer M8 -width $pdn_upper_width -spacing $pdn_upper_width -pitch $pdn_upper_pitch -offset 5.0
add_pdn_stripe -grid top -layer M9 -width $pdn_upper_width -spacing $pdn_upper_width -pitch $pdn_upper_pitch -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# default via arrays break the V6 and V8 spacing rules of the kit
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# M5 and M6 straps stay out of the channels, whose tracks the header and results need
set channel_keepouts {}
foreach layer {M5 M6} {
  set tech_layer [[$block getTech] findLayer $layer]
  foreach box [list [list $match_w 0 $east_x $match_h] [list $match_w $north_y $east_x $die_h] \
    [list $west_x1 $band_y0 $east_x0 $band_y1]] {
    lappend channel_keepouts [odb::dbObstruction_create $block $tech_layer {*}$box]
  }
}

# partitions: their M6 supply pins meet the top's M7 straps
define_pdn_grid -name partitions -macro -cells {acl_match acl_counter} -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
pdngen
foreach keepout $channel_keepouts {
  odb::dbObstruction_destroy $keepout
}
check_power_grid -net VDD
check_power_grid -net VSS

# top ports: parser and results on M4 and M6 at the band ends
proc edge_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_ports $pattern]
  }
  return $pins
}
set band [format "%.3f-%.3f" [microns $band_y0] [microns $band_y1]]
set_io_pin_constraint -pin_names [edge_pins $port_edge(left)] -region left:$band
set_io_pin_constraint -pin_names [edge_pins $port_edge(right)] -region right:$band
place_pins -hor_layers {M4 M6} -ver_layers M5 -exclude top:* -exclude bottom:* \
  -corner_avoidance 2.0 -min_distance 0.128

# ring, tick and scan on M7, which the partitions leave free, spread over tracks clear of the straps
proc free_tracks {layer_name x0 x1} {
  global block
  set layer [[$block getTech] findLayer $layer_name]
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] eq $layer} {
          lappend straps [list [expr {[$wire xMin] - $clearance}] [expr {[$wire xMax] + $clearance}]]
        }
      }
    }
  }
  set tracks {}
  foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$x < $x0 || $x > $x1} {
      continue
    }
    set clear 1
    foreach strap $straps {
      if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend tracks $x
    }
  }
  return $tracks
}

proc spread_pins {names edge x0 x1} {
  global die_h
  set tracks [free_tracks M7 [expr {$x0 + [dbu 1.0]}] [expr {$x1 - [dbu 1.0]}]]
  set count [llength $names]
  if {$count > [llength $tracks]} {
    error "$count pins do not fit on the $edge edge"
  }
  set y [expr {$edge eq "top" ? $die_h : 0}]
  set step [expr {$count > 1 ? double([llength $tracks] - 1) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    set x [lindex $tracks [expr {round($index * $step)}]]
    place_pin -pin_name $name -layer M7 -location [list [microns $x] [microns $y]] \
      -pin_size {0.032 0.4} -force_to_die_boundary -placed_status
    incr index
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}

# ring and tick straight above the east band end
spread_pins [port_names $port_edge(top)] top $east_x0 $die_w

# scan in and out of each chain side by side, chains in port order from west to east
set scan_names [port_names scan_en]
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  lappend scan_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $scan_names bottom 0 $die_w

report_design_area
save_stage
