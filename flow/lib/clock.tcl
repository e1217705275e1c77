proc clock_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no clock port $name"
  }
  return [$bterm getNet]
}

# macro clock pins leave the clock net, so that the tree balances the registers alone
proc detach_macro_clocks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isBlock]} {
      lappend pins $iterm
    }
  }
  foreach iterm $pins {
    $iterm disconnect
  }
  puts "clock: [llength $pins] macro clock pins taken off [$net getName]"
  return $pins
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_cell {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# one leaf buffer at the clock pins of each macro, its input left for the tap
proc build_macro_clock_leaves {pins leaf_master} {
  set block [ord::get_db_block]
  set by_macro {}
  foreach iterm $pins {
    dict lappend by_macro [$iterm getInst] $iterm
  }
  set leaves {}
  set index 0
  dict for {macro iterms} $by_macro {
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [box_centre [$iterm getBBox]] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set tap [odb::dbNet_create $block macro_clock_tap_$index]
    $tap setSigType CLOCK
    set leaf [clock_cell $leaf_master macro_clock_leaf_$index $tap \
      [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
    foreach iterm $iterms {
      $iterm connect [[$leaf findITerm Y] getNet]
    }
    lappend leaves $leaf $macro
    incr index
  }
  puts "clock: [expr {[llength $leaves] / 2}] macro leaf buffers"
  return $leaves
}

# worst hold slack at the pins of macros that the tree clocks, clock pins aside
proc macro_input_hold_slack {{macros {}}} {
  if {[llength $macros] == 0} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
      }
    }
  }
  set worst inf
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# rising clock arrival at a pin, midway between early and late, at one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# the nets of the register tree below the port, each with its depth (1 behind the root buffer)
proc clock_tree_levels {clock_net} {
  set levels {}
  set front [list $clock_net]
  set depth 0
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [string match macro_clock_* [$inst getName]]} {
          continue
        }
        if {![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend next $output
        }
      }
    }
    incr depth
    foreach net $next {
      lappend levels [list $net $depth]
    }
    set front $next
  }
  return $levels
}

proc distance {inst_a inst_b} {
  set box_a [$inst_a getBBox]
  set box_b [$inst_b getBBox]
  return [microns [expr {abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc nearest_net {nets inst} {
  set best ""
  set best_distance inf
  foreach net $nets {
    set distance [distance [net_driver $net] $inst]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# One branch buffer in the middle of the leaves that hang on a tap drives them, so that the tap's
# registers see one wire and not one to every macro.
set macro_branches {}
proc branch_net {tap master} {
  global macro_branches
  if {[dict exists $macro_branches [$tap getName]]} {
    return [dict get $macro_branches [$tap getName]]
  }
  set branch [clock_cell $master macro_clock_branch_[dict size $macro_branches] $tap 0 0]
  set net [[$branch findITerm Y] getNet]
  dict set macro_branches [$tap getName] $net
  return $net
}

proc centre_branch {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] leaf_x leaf_y
      incr x $leaf_x
      incr y $leaf_y
      incr count
    }
  }
  if {$count > 0} {
    [net_driver $net] setLocation [expr {$x / $count}] [expr {$y / $count}]
  }
}

# with no branch master the leaf hangs on the tap itself
proc hang_leaf {leaf tap master} {
  set input [$leaf findITerm A]
  set old [$input getNet]
  $input disconnect
  if {$master eq ""} {
    $input connect $tap
  } else {
    set net [branch_net $tap $master]
    $input connect $net
    centre_branch $net
  }
  if {$old ne "NULL" && [net_driver $old] ne ""} {
    centre_branch $old
  }
  if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
}

# branch buffers left without a leaf go
proc remove_idle_branches {} {
  global macro_branches
  dict for {tap net} $macro_branches {
    if {[llength [$net getITerms]] == 1} {
      set branch [net_driver $net]
      odb::dbInst_destroy $branch
      odb::dbNet_destroy $net
      dict unset macro_branches $tap
    }
  }
}

proc tap_name {leaf} {
  set net [[$leaf findITerm A] getNet]
  set driver [net_driver $net]
  if {[string match macro_clock_branch_* [$driver getName]]} {
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}

proc level_nets {levels depth} {
  return [lmap level $levels {expr {[lindex $level 1] == $depth ? [lindex $level 0] : [continue]}}]
}

# lead of a macro's clock over the mean register arrival at one corner
proc macro_clock_lead {macro corner} {
  set lead inf
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match macro_clock_leaf_* [$net getName]]} {
      set pin [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
      set lead [expr {min($lead, [mean_clock_arrival clk $corner] - [clock_arrival $pin $corner])}]
    }
  }
  return $lead
}

# Each macro leaf hangs, through a branch buffer, on the nearest net of the deepest level of the
# register tree at which the macro is clocked ahead of the registers with the hold target at its
# inputs, both at the fast corner, and no higher than top_level. Leaves load the nets they hang on,
# so a second pass lifts the macros that lost hold.
proc choose_macro_clock_levels {leaves clock_net corner hold_target branch_master top_level} {
  set levels [clock_tree_levels $clock_net]
  set deepest [tcl::mathfunc::max {*}[lmap level $levels {lindex $level 1}]]
  set depths {}
  foreach {leaf macro} $leaves {
    for {set depth [expr {$deepest - 1}]} {$depth > $top_level} {incr depth -1} {
      hang_leaf $leaf [nearest_net [level_nets $levels $depth] $leaf] $branch_master
      estimate_parasitics -placement
      if {[macro_input_hold_slack [list $macro]] >= $hold_target && [macro_clock_lead $macro $corner] > 0} {
        break
      }
    }
    hang_leaf $leaf [nearest_net [level_nets $levels $depth] $leaf] $branch_master
    dict set depths $leaf $depth
  }
  estimate_parasitics -placement
  foreach {leaf macro} $leaves {
    set depth [dict get $depths $leaf]
    if {$depth > $top_level && [macro_input_hold_slack [list $macro]] < $hold_target} {
      incr depth -1
      hang_leaf $leaf [nearest_net [level_nets $levels $depth] $leaf] $branch_master
      dict set depths $leaf $depth
    }
  }
  remove_idle_branches
  estimate_parasitics -placement

  foreach {leaf macro} $leaves {
    puts [format "clock: %-44s on %-22s level %d of %d, input hold %6.1f ps, lead %5.1f ps" [$macro getName] \
      [tap_name $leaf] [dict get $depths $leaf] $deepest \
      [macro_input_hold_slack [list $macro]] [macro_clock_lead $macro $corner]]
  }

  # the branch is kept as built, since repair would spend its lead
  set_dont_touch [get_cells macro_clock_*]
}

# lead of the macro clock pins over the mean register arrival, at each corner
proc report_macro_clock_lead {corners} {
  foreach corner $corners {
    set registers [mean_clock_arrival clk $corner]
    set leads {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match macro_clock_leaf_* [$net getName]]} {
          set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
          lappend leads [expr {$registers - [clock_arrival $pin $corner]}]
        }
      }
    }
    set leads [lsort -real $leads]
    puts [format "clock: %-5s registers %.1f ps, macro lead %.1f to %.1f ps" \
      $corner $registers [lindex $leads 0] [lindex $leads end]]
  }
  puts [format "clock: worst macro input hold %.1f ps" [macro_input_hold_slack]]
}
