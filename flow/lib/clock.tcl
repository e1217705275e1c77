proc clock_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no clock port $name"
  }
  return [$bterm getNet]
}

# The clock gates of the macros leave the clock net, so that the tree balances the registers alone.
# Each gate moves to its macro clock pin, as the leaf of that clock, and hangs on the tree later.
proc detach_macro_clock_gates {net} {
  set leaves {}
  foreach {gate macro} [macro_clock_gates] {
    set input [$gate findITerm CLK]
    if {[$input getNet] ne $net} {
      error "clock: [$gate getName] is not on [$net getName]"
    }
    $input disconnect
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm getInst] eq $macro} {
        $gate setLocation {*}[box_centre [$iterm getBBox]]
      }
    }
    lappend leaves $gate $macro
  }
  puts "clock: [expr {[llength $leaves] / 2}] macro clock gates taken off [$net getName]"
  return $leaves
}

# the macro clock gates stay as hung, since repair would spend their lead
proc keep_macro_clock_gates {leaves} {
  foreach {gate macro} $leaves {
    $gate setDoNotTouch 1
  }
}

# the clock input of a buffer or a clock gate
proc clock_input {inst} {
  set iterm [$inst findITerm A]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK]
  }
  return $iterm
}

# clock pins of a macro, behind its gates
proc macro_clock_pins {macro} {
  set pins {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend pins [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the output net takes the cell's name with _out, since a netlist can't give both one name
proc clock_cell {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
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
  set input [clock_input $leaf]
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
  set net [[clock_input $leaf] getNet]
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
  foreach pin [macro_clock_pins $macro] {
    set lead [expr {min($lead, [mean_clock_arrival clk $corner] - [clock_arrival $pin $corner])}]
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
  keep_macro_clock_gates $leaves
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
      foreach pin [macro_clock_pins $inst] {
        lappend leads [expr {$registers - [clock_arrival $pin $corner]}]
      }
    }
    set leads [lsort -real $leads]
    puts [format "clock: %-5s registers %.1f ps, macro lead %.1f to %.1f ps" \
      $corner $registers [lindex $leads 0] [lindex $leads end]]
  }
  puts [format "clock: worst macro input hold %.1f ps" [macro_input_hold_slack]]
}

# Each end of the core gets a branch of its own from the clock port: a buffer at the port, one every
# reach um on the way, and the last at the centre of that end's leaves, which it drives.
proc build_end_clock_branches {port_name leaves master reach} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  lassign [box_centre [[lindex [$port getBPins] 0] getBBox]] port_x port_y
  lassign [box_centre [$block getCoreArea]] middle_x middle_y
  set by_end {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    dict lappend by_end [expr {$x < $middle_x ? "west" : "east"}] $leaf
  }
  set step [dbu $reach]
  dict for {end members} $by_end {
    set x 0
    set y 0
    foreach leaf $members {
      lassign [$leaf getLocation] leaf_x leaf_y
      incr x $leaf_x
      incr y $leaf_y
    }
    set end_x [expr {$x / [llength $members]}]
    set end_y [expr {$y / [llength $members]}]

    # along the port's edge first, then across to the centre of the leaves
    set across [expr {abs($end_x - $port_x)}]
    set length [expr {$across + abs($end_y - $port_y)}]
    set points [list [list $port_x $port_y]]
    for {set way $step} {$way < $length - $step / 4} {incr way $step} {
      if {$way <= $across} {
        lappend points [list [expr {$port_x + ($end_x > $port_x ? $way : -$way)}] $port_y]
      } else {
        set down [expr {$way - $across}]
        lappend points [list $end_x [expr {$port_y + ($end_y > $port_y ? $down : -$down)}]]
      }
    }
    lappend points [list $end_x $end_y]

    set net [$port getNet]
    set index 0
    foreach point $points {
      set cell [clock_cell $master macro_clock_${end}_$index $net {*}$point]
      set net [[$cell findITerm Y] getNet]
      incr index
    }
    foreach leaf $members {
      [clock_input $leaf] connect $net
    }
    puts [format "clock: %s branch of %d buffers over %.1f um to %d leaves" $end $index [microns $length] \
      [llength $members]]
  }
}

# the root buffer of a tree next to its port, so that the port drives a short wire
proc move_root_to_port {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  lassign [box_centre [[lindex [$port getBPins] 0] getBBox]] x y
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![string match macro_clock_* [$inst getName]]} {
      $inst setLocation $x $y
      puts "clock: root [$inst getName] moved to port $port_name"
    }
  }
}

# macro input pins that hold repair reached, by the name that repair gives its buffers
proc report_macro_hold_buffers {} {
  set pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [net_driver [$iterm getNet]]
      if {$driver ne "" && [string match hold* [$driver getName]]} {
        incr pins
      }
    }
  }
  puts "clock: $pins macro input pins behind hold buffers"
}

# Registers that time against ports leave their leaf for a buffer of their own on the net that
# drives that leaf, which spares them the leaf's load and its wire to far sinks.
proc hang_on_own_leaves {insts master} {
  set by_leaf {}
  foreach inst $insts {
    set iterm [$inst findITerm CLK]
    dict lappend by_leaf [[$iterm getNet] getName] $iterm
  }
  set count 0
  dict for {leaf_name iterms} $by_leaf {
    set leaf [net_driver [[ord::get_db_block] findNet $leaf_name]]
    set parent [[$leaf findITerm A] getNet]
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set cell [clock_cell $master port_clock_leaf_$count $parent [expr {$x / [llength $iterms]}] \
      [expr {$y / [llength $iterms]}]]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect [[$cell findITerm Y] getNet]
    }
    incr count
  }
  puts "clock: [llength $insts] port registers on $count leaves of their own"
}

# the registers of the regions whose names match a pattern
proc region_registers {pattern} {
  set registers {}
  foreach group [[ord::get_db_block] getGroups] {
    if {![string match $pattern [$group getName]]} {
      continue
    }
    foreach inst [$group getInsts] {
      if {[[$inst getMaster] isSequential]} {
        lappend registers $inst
      }
    }
  }
  return $registers
}
