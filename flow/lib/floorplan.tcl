proc block_macros {{master_pattern *}} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_pattern [$master getName]]} {
      lappend macros $inst
    }
  }
  return $macros
}

# first bus index in a hierarchical name, so g_bank\[3\].u_bank gives 3
proc instance_index {inst} {
  if {[regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
    return $index
  }
  return -1
}

proc sort_by_index {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [instance_index $inst] [$inst getName] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 [lsort -dictionary -index 1 $keyed]] {
    lappend sorted [lindex $item 2]
  }
  return $sorted
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# cell and macro area with every flop already in its scan form, in um2
proc netlist_area {} {
  global scan_twins
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
      continue
    }
    set name [$master getName]
    foreach {plain scan} $scan_twins {
      if {[string match ${plain}_* $name]} {
        set twin [[ord::get_db] findMaster [string map [list $plain $scan] $name]]
        set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
        break
      }
    }
    set cells [expr {$cells + $area}]
  }
  return [list $macros $cells]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# lower left corner in um, snapped so that macro pins stay on the M4 tracks and rows on the site grid
proc place_block {inst x y orient} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  if {[snap_down $x 0.054] >= [microns [$core xMin]]} {
    set x [snap_down $x 0.054]
  } else {
    set x [snap_up $x 0.054]
  }
  if {[snap_up $y 0.048] + [microns [$master getHeight]] <= [microns [$core yMax]]} {
    set y [snap_up $y 0.048]
  } else {
    set y [snap_down $y 0.048]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact

  # Site steps move the pins across the M3 and M5 tracks. Take them inward until an M3 track runs
  # through the pins and, where the pins are narrow enough, the M5 tracks pass 9 nm clear of them:
  # register file pins 0.144 um apart that an M5 track touched left hundreds of shorts.
  set step [expr {[microns [$core xMin]] + [microns [$core xMax]] > 2 * $x + [microns [$master getWidth]] ? 0.054 : -0.054}]
  for {set tries 0} {$tries < 16 && ![pins_on_tracks $inst]} {incr tries} {
    set x [expr {$x + $step}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  }
  $inst setPlacementStatus FIRM
  puts [format "macro %-48s %-20s %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# first vertical track of a layer at or right of a position, in dbu
proc next_track {layer position} {
  set grid [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
  set pitch [expr {[lindex $grid 1] - [lindex $grid 0]}]
  set first [lindex $grid 0]
  return [list [expr {$first + int(ceil(double($position - $first) / $pitch)) * $pitch}] $pitch]
}

proc pins_on_tracks {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    lassign [next_track M3 [expr {[$box xMin] + [dbu 0.006]}]] m3 pitch
    if {$m3 > [$box xMax] - [dbu 0.006]} {
      return 0
    }
    set low [expr {[$box xMin] - [dbu 0.009]}]
    set high [expr {[$box xMax] + [dbu 0.009]}]
    lassign [next_track M5 $low] m5 pitch
    return [expr {$high - $low >= $pitch || $m5 > $high}]
  }
  return 1
}

# block ports of one bus or name, in bit order
proc port_bits {pattern} {
  set keyed {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] || [string match "$pattern\\\[*\\\]" $name]} {
      set bit 0
      regexp {\[(\d+)\]$} $name -> bit
      lappend keyed [list $bit $name]
    }
  }
  set names {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend names [lindex $item 1]
  }
  return $names
}

proc bus_slice {bus low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# pins spread evenly between two fractions of an edge; north and south on M5, east and west on M4
set pins_placed {}
proc place_edge_pins {side from to names} {
  global pins_placed
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set x0 [microns [$die xMin]]
  set y0 [microns [$die yMin]]
  set x1 [microns [$die xMax]]
  set y1 [microns [$die yMax]]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  if {$side in {north south}} {
    set layer M5
    set track 0.048
    set offset 0.012
    set start [expr {$x0 + $from * ($x1 - $x0)}]
    set span [expr {($to - $from) * ($x1 - $x0)}]
    set size {0.024 0.192}
  } else {
    set layer M4
    set track 0.048
    set offset 0.012
    set start [expr {$y0 + $from * ($y1 - $y0)}]
    set span [expr {($to - $from) * ($y1 - $y0)}]
    set size {0.192 0.024}
  }
  set pitch [expr {$span / $count}]
  if {$pitch < 2 * $track} {
    error "$count pins do not fit $side between $from and $to"
  }
  set index 0
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "no port $name"
    }
    if {$name in $pins_placed} {
      error "port $name placed twice"
    }
    set along [expr {$start + ($index + 0.5) * $pitch}]
    set along [expr {$offset + round(($along - $offset) / $track) * $track}]
    switch $side {
      north {set location [list $along $y1]}
      south {set location [list $along $y0]}
      east {set location [list $x1 $along]}
      west {set location [list $x0 $along]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    lappend pins_placed $name
    incr index
  }
}

proc check_all_pins_placed {} {
  global pins_placed
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getName] ni $pins_placed} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "ports without a place: $missing"
  }
}

# routing keep-out on one layer along the pin edge of each macro, depth um inside and half that outside
proc block_pin_edge_vias {macros layer depth} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  foreach inst $macros {
    set box [$inst getBBox]
    set pin_x ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set pin_x [[$iterm getBBox] xMin]
        break
      }
    }
    if {$pin_x eq ""} {
      continue
    }
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
      set x0 [expr {[$box xMin] - [dbu [expr {$depth / 2.0}]]}]
      set x1 [expr {[$box xMin] + [dbu $depth]}]
    } else {
      set x0 [expr {[$box xMax] - [dbu $depth]}]
      set x1 [expr {[$box xMax] + [dbu [expr {$depth / 2.0}]]}]
    }
    odb::dbObstruction_create $block $tech_layer $x0 [$box yMin] $x1 [$box yMax]
  }
  puts "floorplan: $layer kept [format %.3f $depth] um clear of the pin edge of [llength $macros] macros"
}

# Cells whose names match a pattern go into a region between the pins of the macros that drive
# them, inset by the halo: the channel that those macros face.
proc place_beside_macro_pins {name pattern halo} {
  set block [ord::get_db_block]
  set members {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    lappend members $inst
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [[$driver getInst] isBlock] && [$driver getInst] ni $macros} {
          lappend macros [$driver getInst]
        }
      }
    }
  }
  if {[llength $members] == 0 || [llength $macros] == 0} {
    error "no cells of $pattern read a macro"
  }

  set x0 inf
  set x1 -inf
  set y0 inf
  set y1 -inf
  foreach macro $macros {
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        break
      }
    }
    set x0 [expr {min($x0, $pin_x)}]
    set x1 [expr {max($x1, $pin_x)}]
    set y0 [expr {min($y0, [$box yMin])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set inset [dbu $halo]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {int($x0) + $inset}] [expr {int($y0)}] [expr {int($x1) - $inset}] [expr {int($y1)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "floorplan: %d cells of %s between the pins of %d macros, %.2f to %.2f um across" \
    [llength $members] $pattern [llength $macros] [microns [expr {$x0 + $inset}]] [microns [expr {$x1 - $inset}]]]
}

# Output ports keep their registers, and the cells between, in a region that reaches some um
# around their pins.
proc place_at_port_pins {name ports reach} {
  set block [ord::get_db_block]
  set members {}
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach port $ports {
    set bterm [$block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]

    # back from the port through buffers and inverters to the register
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || $driver in $members} {
        break
      }
      lappend members $driver
      if {[[$driver getMaster] isSequential]} {
        break
      }
      set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $inputs] != 1} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
  }

  set core [$block getCoreArea]
  set margin [dbu $reach]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {max([$core xMin], int($x0) - $margin)}] [expr {max([$core yMin], int($y0) - $margin)}] \
    [expr {min([$core xMax], int($x1) + $margin)}] [expr {min([$core yMax], int($y1) + $margin)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "floorplan: [llength $members] cells of [llength $ports] ports kept within [format %.1f $reach] um of their pins"
}

# clock gates of the macros, sized for a macro clock pin
proc size_macro_clock_gates {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set gates [macro_clock_gates]
  foreach {gate macro} $gates {
    $gate swapMaster $master
  }
  puts "floorplan: [expr {[llength $gates] / 2}] macro clock gates as $master_name"
}
