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

# The gaps beside the counter take the full channel, since the east pair's header crosses them. The
# pairs then stand one channel apart, and the width that the aspect still asks for is shared out as
# two margins along the west and east edges, which are no channels between partitions.
# Strips along the north and south edges, clear of the partitions, let the port wires that come
# over the partitions on M7 step across to their pins' tracks, and hold the ports' buffers in rows
# beyond the partitions' keep-outs.
set strip [snap_down [dbu $edge_strip] $row_height]
set south_y $strip
set gap [expr {[snap_down [expr {$match_h + $channel}] $row_height] - $match_h}]
set counter_y [expr {$south_y + $match_h + $gap}]
set north_y [expr {$counter_y + $counter_h + $gap}]
set die_h [expr {$north_y + $match_h + $strip}]
set site_w [dbu 0.054]
set die_w [expr {round($die_h / $outline_aspect / $site_w) * $site_w}]
set margin_total [expr {$die_w - 2 * $match_w - $channel}]
if {$margin_total < 0} {
  error "the match partitions are too wide for a [format %.2f $outline_aspect]:1 outline"
}
set west_x [expr {round($margin_total / 2.0 / $grid_x) * $grid_x}]
set east_x [snap_down [expr {$west_x + $match_w + $channel}] $grid_x]
set counter_x [expr {round(($die_w - $counter_w) / 2.0 / $grid_x) * $grid_x}]

puts [format "outline %.3f x %.3f um, aspect %.4f, split %.3f um, gaps %.3f um, margins %.3f and %.3f um" \
  [microns $die_w] [microns $die_h] [expr {double($die_h) / $die_w}] \
  [microns [expr {$east_x - $west_x - $match_w}]] [microns $gap] \
  [microns $west_x] [microns [expr {$die_w - $east_x - $match_w}]]]

initialize_floorplan -die_area [list 0 0 [microns $die_w] [microns $die_h]] \
  -core_area [list 0 0 [microns $die_w] [microns $die_h]] -site $site_name
source $kit_dir/openRoad/make_tracks.tcl
set_layout_rules
set_upper_layer_rc

# partitions
set origin(north,west) [list $west_x $north_y]
set origin(north,east) [list $east_x $north_y]
set origin(south,west) [list $west_x $south_y]
set origin(south,east) [list $east_x $south_y]
set origin(band,centre) [list $counter_x $counter_y]
foreach name [lsort [array names part]] {
  lassign $slot($name) row column orient
  lassign $origin($row,$column) x y
  place_macro -macro_name $name -location [list [microns $x] [microns $y]] -orientation $orient -exact
  $part($name) setPlacementStatus FIRM
}

# middle band and its ends
set band_y0 [expr {$south_y + $match_h}]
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

# the splits between the pairs and the edge margins are routing space only
foreach {x0 x1} [list 0 $west_x [expr {$west_x + $match_w}] $east_x [expr {$east_x + $match_w}] $die_w] {
  remove_rows $x0 $south_y $x1 $band_y0
  remove_rows $x0 $band_y1 $x1 [expr {$die_h - $strip}]
}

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
add_pdn_stripe -grid top -layer M8 -width $pdn_upper_width -spacing $pdn_upper_width -pitch $pdn_m8_pitch -offset 5.0
add_pdn_stripe -grid top -layer M9 -width $pdn_upper_width -spacing $pdn_upper_width -pitch $pdn_m9_pitch -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# default via arrays break the V6 and V8 spacing rules of the kit
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# M5 and M6 straps stay out of the splits between the pairs, which hold no rows. The gaps beside
# the counter keep them: their rows hold the clock taps and repeaters, and rails fed only from the
# band ends dropped 20% of the supply in the middle of a gap.
set channel_keepouts {}
foreach layer {M5 M6} {
  set tech_layer [[$block getTech] findLayer $layer]
  foreach box [list [list [expr {$west_x + $match_w}] 0 $east_x $band_y0] \
    [list [expr {$west_x + $match_w}] $band_y1 $east_x $die_h]] {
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

proc edge_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_ports $pattern]
  }
  return $pins
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# centre of the partition pin that a port's net reaches, or nothing for the top's own ports
proc block_pin {port} {
  set net [[$::block findBTerm $port] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isBlock]} {
      return [box_centre [$iterm getBBox]]
    }
  }
  return ""
}

proc module_flops {prefixes} {
  set count 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
      foreach prefix $prefixes {
        if {[string match $prefix.* [$inst getName]]} {
          incr count
          break
        }
      }
    }
  }
  return $count
}

# Scan ports of the partitions stand at the west or east end of the gap that holds their pins,
# on the side of the die middle where the pin lies, so that each wire runs along the gap and
# through the band end, whose rows take its repeaters. Over a partition no repeater can stand.
set counter_y1 [expr {$counter_y + $counter_h}]
set band_middle [expr {($band_y0 + $band_y1) / 2}]
foreach side {left right} {
  foreach gap {north south} {
    set gap_ports($side,$gap) {}
  }
  set band_ports($side) [edge_pins $port_edge($side)]
}
set top_chains {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  set pin [block_pin "scan_in\[$chain\]"]
  if {$pin eq ""} {
    lappend top_chains $chain
    continue
  }
  lassign $pin x y
  set side [expr {$x < $die_w / 2 ? "left" : "right"}]
  set gap [expr {$y > $band_middle ? "north" : "south"}]
  lappend gap_ports($side,$gap) {*}[get_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]]
}

# The top's own chains stand at the band end that holds their flops: clk chains in proportion to
# the flops of each end, ring_clk chains at the east end beside the ring node.
set all_flops [module_flops *]
set ring_flops [module_flops $band_ring_modules]
set ring_chains [expr {max(1, round([llength $top_chains] * double($ring_flops) / $all_flops))}]
set clock_chains [lrange $top_chains 0 end-$ring_chains]
set west_chains [expr {round([llength $clock_chains] * double([module_flops $band_west_modules]) / ($all_flops - $ring_flops))}]
foreach chain $top_chains {
  set side [expr {[lsearch $clock_chains $chain] >= 0 && [lsearch $clock_chains $chain] < $west_chains ? "left" : "right"}]
  lappend band_ports($side) {*}[get_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]]
}

# parser, results and the top's chains beside the counter; partition chains at the gap heights
set middle [format "%.3f-%.3f" [microns $counter_y] [microns $counter_y1]]
set north [format "%.3f-%.3f" [microns $counter_y1] [microns $band_y1]]
set south [format "%.3f-%.3f" [microns $band_y0] [microns $counter_y]]
foreach side {left right} {
  set_io_pin_constraint -pin_names $band_ports($side) -region $side:$middle
  foreach gap {north south} {
    if {[llength $gap_ports($side,$gap)] > 0} {
      set_io_pin_constraint -pin_names $gap_ports($side,$gap) -region $side:[set $gap]
    }
  }
  puts [format "ports %s: %d beside the counter, %d at the north gap, %d at the south gap" $side \
    [llength $band_ports($side)] [llength $gap_ports($side,north)] [llength $gap_ports($side,south)]]
}
place_pins -hor_layers {M4 M6} -ver_layers M5 -exclude top:* -exclude bottom:* \
  -corner_avoidance 2.0 -min_distance 0.128

# ring, tick and the scan enable on M7, which the partitions leave free, spread over tracks clear of the straps
# Tracks clear of the straps by a global routing cell as well, since the global router counts no
# track in a cell that a strap crosses, and a wire from a pin there jogs over a partition, where
# no horizontal track is free.
proc free_tracks {layer_name x0 x1} {
  global block pin_strap_clearance
  set layer [[$block getTech] findLayer $layer_name]
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing] + [dbu $pin_strap_clearance]}]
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

# Ring and tick straight above the east band end, over u_match1 only: above the east margin the
# router takes M5, whose 200 um wires missed the slew limit at sign-off.
spread_pins [port_names $port_edge(top)] top $east_x0 [expr {$east_x + $match_w}]

# the scan enable below the split between the south pair, which its tree reaches first
set split_x [expr {$west_x + $match_w + ($east_x - $west_x - $match_w) / 2}]
set split_tracks [free_tracks M7 [expr {$split_x - [dbu 3.0]}] [expr {$split_x + [dbu 3.0]}]]
if {[llength $split_tracks] == 0} {
  error "no free M7 track for scan_en below the split"
}
place_pin -pin_name scan_en -layer M7 -location [list [microns [lindex $split_tracks [expr {[llength $split_tracks] / 2}]]] 0] \
  -pin_size {0.032 0.4} -force_to_die_boundary -placed_status

report_design_area
save_stage
