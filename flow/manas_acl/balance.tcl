# Balance of the clk tree between the levels, at the slow corner. A partition's registers are
# clocked at its pin's arrival plus their own mean arrival from the summary beside its view, the
# top's at their mean arrival behind each band end's tap, since the port budgets count from these
# means. The latest branch that has no delay buffers sets the aim, and every other one gets delay
# buffers in front of the partition's pin or of the band end's tap, or loses them, until it is
# within half a small buffer of the aim.

proc branch_pin {branch} {
  return [expr {$branch in {west east} ? "clk_tap_$branch/A" : "$branch/clk"}]
}

proc branch_iterm {branch} {
  lassign [split [branch_pin $branch] /] inst_name pin_name
  return [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
}

# delay buffers of a branch, the one at the load pin first
proc branch_delays {branch} {
  set found {}
  set net [[branch_iterm $branch] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match clk_delay_* [$driver getName]]} {
      return $found
    }
    lappend found $driver
    set net [[$driver findITerm A] getNet]
  }
}

proc branch_arrivals {} {
  global partitions
  set block [ord::get_db_block]
  set counter [[$block findInst u_counter] getBBox]
  set middle [expr {([$counter xMin] + [$counter xMax]) / 2}]
  set arrivals {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pin [get_pins [$inst getName]/clk]
      set own [lindex [partition_registers [$master getName] slow] 1]
      dict set arrivals [$inst getName] [expr {[clock_arrival $pin slow] + $own}]
    }
  }
  set times {west {} east {}}
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set side [expr {[lindex [$inst getLocation] 0] < $middle ? "west" : "east"}]
    dict lappend times $side [clock_arrival $pin slow]
  }
  dict for {side list} $times {
    dict set arrivals $side [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
  }
  return $arrivals
}

proc add_delay {branch master} {
  lassign [box_centre [[branch_iterm $branch] getBBox]] x y
  insert_buffer -buffer_cell $master -load_pins [get_pins [branch_pin $branch]] \
    -buffer_name clk_delay_ -net_name clk_delay_ -location [list [microns $x] [microns $y]]
}

proc remove_delay {branch} {
  set inst [lindex [branch_delays $branch] 0]
  set output [[$inst findITerm Y] getNet]
  set input [[$inst findITerm A] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Delay cells: a strong buffer at a partition's pin keeps the clock slew there, which sets the
# partition's own insertion, low; the register taps take the kit's hold buffer for most of the line
# and a small buffer for the rest.
proc delay_cells {branch short} {
  global delay_stage delay_buffer coarse_delay_stage coarse_delay_buffer pin_delay_stage pin_delay_buffer
  set cells {}
  if {$branch ni {west east}} {
    for {set stage 0} {$stage < max(1, round($short / $pin_delay_stage))} {incr stage} {
      lappend cells $pin_delay_buffer
    }
    return $cells
  }
  for {set stage 0} {$stage < int($short / $coarse_delay_stage - 0.5)} {incr stage} {
    lappend cells $coarse_delay_buffer
    set short [expr {$short - $coarse_delay_stage}]
  }
  for {set stage 0} {$stage < max(1, round($short / $delay_stage))} {incr stage} {
    lappend cells $delay_buffer
  }
  return $cells
}

proc tolerance {branch} {
  global delay_stage pin_delay_stage
  return [expr {($branch in {west east} ? $delay_stage : $pin_delay_stage) / 2.0}]
}

# update is the script that places the changed cells and estimates the parasitics again
proc balance_clock {update} {
  unset_dont_touch [get_cells -quiet {clk_trunk_* clk_tap_* clk_delay_*}]
  for {set round 0} {$round < 10} {incr round} {
    set arrivals [branch_arrivals]
    set free [dict filter $arrivals script {branch time} {expr {[llength [branch_delays $branch]] == 0}}]
    set aim [tcl::mathfunc::max {*}[dict values [expr {[dict size $free] ? $free : $arrivals}]]]
    puts "clock: round $round, aim [format %.1f $aim] ps,[join [lmap {branch time} $arrivals {format " %s %.1f" $branch $time}] ,]"
    set changed 0
    dict for {branch time} $arrivals {
      if {$aim - $time > [tolerance $branch]} {
        foreach cell [delay_cells $branch [expr {$aim - $time}]] {
          add_delay $branch $cell
        }
        set changed 1
      } elseif {$time - $aim > [tolerance $branch] && [llength [branch_delays $branch]] > 0} {
        remove_delay $branch
        set changed 1
      }
    }
    if {!$changed} {
      break
    }
    uplevel #0 $update
  }
  set_dont_touch [get_cells {clk_trunk_* clk_tap_* clk_delay_*}]
}

proc pin_slew {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  return [get_property $pin slew_max]
}

# flat insertion: top registers at their mean, a partition's at its pin plus its own insertion
proc report_flat_insertion {} {
  global partitions
  foreach corner {slow fast} {
    set figures {}
    foreach partition $partitions {
      foreach pin [get_pins -quiet -of_objects [get_cells -filter "ref_name == $partition" *] -filter "name == clk"] {
        set own [partition_insertion [partition_view $partition lib $corner] [pin_slew $pin $corner]]
        set time [clock_arrival $pin $corner]
        lappend figures [format "%s %.1f + %.1f = %.1f" [get_full_name [$pin instance]] $time $own [expr {$time + $own}]]
      }
    }
    puts [format "clock: %s top registers %.1f ps; %s" $corner [mean_clock_arrival clk $corner] [join $figures {; }]]
  }
}
