set aspect 1.5
set aspect_tolerance 0.005
set channel_max 12.0
set edge_margin_max 8.0
set gap_track_share 0.65

# partition slots of the floorplan: column, row, orientation, edge that holds the signal pins
set slots {
  u_match0  {west north MX south}
  u_match1  {east north MX south}
  u_match2  {west south R0 north}
  u_match3  {east south R0 north}
  u_counter {centre band R0 {north south}}
}

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  global unit
  return [expr {double($value) / $unit}]
}

proc verdict {ok text} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
}

# outline
set die [$block getDieArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set ratio [expr {$die_h / $die_w}]
verdict [expr {abs($ratio - $aspect) <= $aspect * $aspect_tolerance}] \
  [format "outline %.3f x %.3f um, height %.4f times width (%.2f wanted, portrait)" $die_w $die_h $ratio $aspect]

# slots and orientations
set near 1.0
set boxes {}
dict for {name slot} $slots {
  lassign $slot column row orient pin_edges
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    verdict 0 "$name is missing"
    continue
  }
  set box [$inst getBBox]
  dict set boxes $name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  lassign [dict get $boxes $name] x0 y0 x1 y1
  # the pairs may stand off the die edges by routing margins
  switch $column {
    west {set in_column [expr {$x1 < $die_w / 2 && $x0 <= $edge_margin_max}]}
    east {set in_column [expr {$x0 > $die_w / 2 && $x1 >= $die_w - $edge_margin_max}]}
    centre {set in_column [expr {abs(($x0 + $x1) - $die_w) <= 2 * $near}]}
  }
  switch $row {
    north {set in_row [expr {$y1 >= $die_h - $edge_margin_max}]}
    south {set in_row [expr {$y0 <= $edge_margin_max}]}
    band {set in_row 1}
  }
  set inside [expr {$x0 >= 0 && $y0 >= 0 && $x1 <= $die_w && $y1 <= $die_h}]
  verdict [expr {$inside && $in_column && $in_row}] [format "%-9s at (%.3f %.3f) to (%.3f %.3f), %s %s" $name $x0 $y0 $x1 $y1 $row $column]
  verdict [expr {[$inst getOrient] eq $orient}] "$name orientation [$inst getOrient] ($orient wanted)"
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name placement status [$inst getPlacementStatus]"

  # signal pins must lie on the edges that face the middle band
  set misplaced 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins
    set pin_box [$iterm getBBox]
    set edges {}
    if {[um [$pin_box yMin]] <= $y0 + $near} {
      lappend edges south
    }
    if {[um [$pin_box yMax]] >= $y1 - $near} {
      lappend edges north
    }
    set on_edge 0
    foreach edge $edges {
      if {$edge in $pin_edges} {
        set on_edge 1
      }
    }
    if {!$on_edge} {
      incr misplaced
    }
  }
  verdict [expr {$misplaced == 0}] "$name: $misplaced of $pins signal pins off the [join $pin_edges { and }] edge"
}

# channels: facing partitions with nothing between them
proc overlap {a0 a1 b0 b1} {
  return [expr {min($a1, $b1) - max($a0, $b0)}]
}

proc clear_between {box skip} {
  global boxes
  lassign $box x0 y0 x1 y1
  dict for {name other} $boxes {
    if {$name in $skip} {
      continue
    }
    lassign $other ox0 oy0 ox1 oy1
    if {[overlap $x0 $x1 $ox0 $ox1] > 0 && [overlap $y0 $y1 $oy0 $oy1] > 0} {
      return 0
    }
  }
  return 1
}

set names [dict keys $boxes]
set channels 0
set widest 0.0
foreach a $names {
  foreach b $names {
    if {[string compare $a $b] >= 0} {
      continue
    }
    lassign [dict get $boxes $a] ax0 ay0 ax1 ay1
    lassign [dict get $boxes $b] bx0 by0 bx1 by1
    set x_share [overlap $ax0 $ax1 $bx0 $bx1]
    set y_share [overlap $ay0 $ay1 $by0 $by1]
    if {$x_share > 0 && $y_share > 0} {
      verdict 0 "$a and $b overlap"
      continue
    }
    if {$x_share > 0} {
      set width [expr {max($by0 - $ay1, $ay0 - $by1)}]
      set between [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
    } elseif {$y_share > 0} {
      set width [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set between [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
    } else {
      continue
    }
    if {![clear_between $between [list $a $b]]} {
      continue
    }
    incr channels
    set widest [expr {max($widest, $width)}]
    verdict [expr {$width <= $channel_max + 1e-6}] [format "channel %s to %s %.3f um (at most %.1f)" $a $b $width $channel_max]
  }
}
verdict [expr {$channels == 6}] "$channels channels between partitions (6 in the floorplan)"

# gaps beside the counter: share of their horizontal tracks taken by nets that cross them
if {[info exists ::env(ROUTE)] && $::env(ROUTE) eq "1"} {
  # the global route stored with the layout, else a fresh one
  set routed 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    set_routing_layers -signal M2-M7
    global_route -allow_congestion
  }
  set counter [dict get $boxes u_counter]
  lassign $counter cx0 cy0 cx1 cy1
  set middle [expr {round(($cx0 + $cx1) / 2.0 * $unit)}]
  set gaps [list north $cy1 [lindex [dict get $boxes u_match0] 1] south [lindex [dict get $boxes u_match2] 3] $cy0]
  foreach {gap gy0 gy1} $gaps {
    set used 0
    set tracks 0
    foreach layer_name {M2 M4 M6} {
      set layer [[$block getTech] findLayer $layer_name]
      set layer_tracks [expr {int(($gy1 - $gy0) * $unit / [$layer getPitch])}]
      set crossing 0
      foreach net [$block getNets] {
        foreach guide [$net getGuides] {
          set box [$guide getBox]
          if {[$guide getLayer] eq $layer && [$box xMin] <= $middle && [$box xMax] >= $middle
              && [um [$box yMax]] > $gy0 && [um [$box yMin]] < $gy1} {
            incr crossing
            break
          }
        }
      }
      puts [format "     gap %-5s %s: %4d nets of %4d tracks (%.1f%%)" $gap $layer_name $crossing $layer_tracks \
        [expr {100.0 * $crossing / $layer_tracks}]]
      if {$layer_name ne "M2"} {
        incr used $crossing
        incr tracks $layer_tracks
      }
    }
    verdict [expr {$used <= $gap_track_share * $tracks}] [format "gap %s: %d nets on %d M4 and M6 tracks (%.1f%%, at most %.0f%%)" \
      $gap $used $tracks [expr {100.0 * $used / $tracks}] [expr {100 * $gap_track_share}]]
  }
}

puts [format "channels: %s, %d failed, widest channel %.3f um" [expr {$failures ? "FAIL" : "PASS"}] $failures $widest]
if {$failures} {
  exit 1
}
