set repo_dir [file normalize [file dirname [info script]]/..]
source $repo_dir/flow/lib/kit.tcl
source $repo_dir/flow/lib/scan.tcl
set level $::env(LEVEL)
source $repo_dir/flow/$level/setup.tcl

# targets of the specification, utilization in percent of the core, aspect as height over width,
# and the plan's longest chain
set targets {
  acl_match {utilization 52.0 aspect 1.2 chains MATCH_CHAINS chain_plan 225}
  acl_counter {utilization 54.0 aspect 0.5 chains COUNTER_CHAINS chain_plan 240}
}
set utilization_tolerance 3.0
set aspect_tolerance 0.01
set keep_out_least 1.0
set chain_limit 250
set top_layer M6
set upright_orients {R0 MX MY R180}

# A miss whose key LEVEL-floorplan-ITEM stands in signoff/pending is printed as open and does not
# fail the check, as the sign-off command treats its own listed items. A listed item that passes
# fails, and so does every open item when OPEN_FAILS is set, as for a release.
set pending_file $repo_dir/signoff/pending
if {![file readable $pending_file]} {
  puts "FAIL  no list of open items at $pending_file"
  exit 1
}
set listed {}
set stream [open $pending_file]
foreach line [split [read $stream] "\n"] {
  set key [lindex [split [string trim $line]] 0]
  if {[string match "$level-floorplan-*" $key]} {
    dict set listed $key 0
  }
}
close $stream
set open_fails [expr {[info exists ::env(OPEN_FAILS)] && $::env(OPEN_FAILS) ne "" && $::env(OPEN_FAILS) ne "0"}]

set failures 0
set open_items 0
proc verdict {ok what {item ""}} {
  global failures open_items listed level open_fails
  set key $level-floorplan-$item
  if {$ok} {
    puts "pass  $what"
  } elseif {$item ne "" && [dict exists $listed $key] && !$open_fails} {
    puts "open  $what (listed in signoff/pending as $key)"
    incr open_items
  } else {
    puts "FAIL  $what"
    incr failures
  }
  if {$item ne "" && [dict exists $listed $key]} {
    dict set listed $key [expr {$ok ? 1 : 2}]
  }
}

if {[string match *.def $::env(STAGE_IN)]} {
  read_kit
  read_def $::env(STAGE_IN)
} else {
  read_db $::env(STAGE_IN)
}
set block [ord::get_db_block]
set target [dict get $targets $level]
set chain_flow_limit [dict get $target chain_plan]

# flow settings
verdict [expr {abs(100.0 * $core_utilization - [dict get $target utilization]) < 1e-6}] \
  "setting: core utilization [expr {100.0 * $core_utilization}]% is the target [dict get $target utilization]%"
verdict [expr {abs($die_aspect - [dict get $target aspect]) < 1e-6}] \
  "setting: die aspect $die_aspect is the target [dict get $target aspect]"
verdict [expr {$flow_max_layer eq $top_layer}] "setting: routing stops at $flow_max_layer, the partition top layer is $top_layer"
verdict [expr {$macro_halo >= $keep_out_least}] "setting: macro keep-out $macro_halo um, at least $keep_out_least um"
verdict [expr {$scan_chain_limit <= $chain_flow_limit}] "setting: scan chains of at most $scan_chain_limit flops, target $chain_flow_limit"
set chain_count [package_value [dict get $target chains]]
verdict [expr {$scan_chains == $chain_count}] "setting: $scan_chains scan chains, the package gives $chain_count"

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $area / $core_area}]
verdict [expr {abs($utilization - [dict get $target utilization]) <= $utilization_tolerance}] \
  [format "utilization %.1f%% (cells, taps and macros over the core), target %.1f%% within %.1f points" \
    $utilization [dict get $target utilization] $utilization_tolerance] utilization
set aspect [expr {$die_height / $die_width}]
verdict [expr {abs($aspect - [dict get $target aspect]) <= $aspect_tolerance * [dict get $target aspect]}] \
  [format "outline %.3f x %.3f um, aspect %.3f, target %.2f" $die_width $die_height $aspect [dict get $target aspect]]

# macros: placed, upright, inside the core, apart, with a keep-out free of cells
set unplaced {}
set turned {}
set outside {}
foreach macro $macros {
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend unplaced [$macro getName]
  }
  if {[$macro getOrient] ni $upright_orients} {
    lappend turned "[$macro getName] [$macro getOrient]"
  }
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$macro getName]
  }
}
verdict [expr {[llength $macros] > 0 && [llength $unplaced] == 0}] "macros: [llength $macros] fixed in place [lrange $unplaced 0 3]"
verdict [expr {[llength $turned] == 0}] "macros: none turned by 90 degrees [lrange $turned 0 3]"
verdict [expr {[llength $outside] == 0}] "macros: inside the core [lrange $outside 0 3]"

set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend overlaps "[[lindex $macros $i] getName] [[lindex $macros $j] getName]"
    }
  }
}
verdict [expr {[llength $overlaps] == 0}] "macros: no overlap [lrange $overlaps 0 1]"

set keep_out [dbu $keep_out_least]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $keep_out}]
  set y0 [expr {[$box yMin] - $keep_out}]
  set x1 [expr {[$box xMax] + $keep_out}]
  set y1 [expr {[$box yMax] + $keep_out}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x1 && $x0 < [$cell_box xMax] && [$cell_box yMin] < $y1 && $y0 < [$cell_box yMax]} {
      lappend intruders "[$cell getName] at [$macro getName]"
    }
  }
}
verdict [expr {[llength $intruders] == 0}] "keep-out: no cell within $keep_out_least um of a macro ([llength $intruders]) [lrange $intruders 0 2]"

set unplaced_cells 0
foreach cell $cells {
  if {![$cell isPlaced]} {
    incr unplaced_cells
  }
}
verdict [expr {$unplaced_cells == 0}] "cells: every cell placed ($unplaced_cells not)"

# pin sides by interface
proc expected_sides {level name} {
  set bit 0
  regexp {\[(\d+)\]$} $name -> bit
  set base [regsub {\[\d+\]$} $name {}]
  if {$level eq "acl_match"} {
    return north
  }
  set per_stage {upd_valid 1 upd_index 8 flip_valid 1 flip_kind 2 flip_index 8 flip_epoch 1}
  set per_result {res_in_valid 1 res_in_hit 1 res_in_index 8 res_in_action 32 res_out_valid 1 res_out_hit 1 res_out_index 8 res_out_action 32}
  if {[dict exists $per_stage $base]} {
    return [expr {$bit / [dict get $per_stage $base] < 2 ? "north" : "south"}]
  }
  if {[dict exists $per_result $base]} {
    return [expr {$bit / [dict get $per_result $base] == 0 ? "north" : "south"}]
  }
  return {north south}
}

set misplaced {}
set high_pins {}
set order {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign [pin_side $name] side x y
  if {$side ni [expected_sides $level $name]} {
    lappend misplaced "$name $side"
  }
  foreach box [[lindex $bpins 0] getBoxes] {
    if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {
      lappend high_pins $name
    }
  }
  dict set order $name [expr {double($x - [$die xMin]) / [$die dx]}]
}
verdict [expr {[llength $misplaced] == 0}] "pins: each interface on its edge [lrange $misplaced 0 5]"

if {$level eq "acl_match"} {
  set west_end {}
  set east_end {}
  dict for {name fraction} $order {
    if {[string match hdr_* $name] && $fraction > 0.5} {
      lappend west_end $name
    }
    if {[string match res_* $name] && $fraction < 0.5} {
      lappend east_end $name
    }
  }
  verdict [expr {[llength $west_end] == 0 && [llength $east_end] == 0}] \
    "pins: header at the west end, results at the east end [lrange [concat $west_end $east_end] 0 3]"
  verdict [expr {abs([dict get $order clk] - 0.5) < 0.02}] [format "pins: clock at %.3f of the edge, the middle" [dict get $order clk]]
}

# layers: nothing above the partition top layer
set high_wires {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" &&
          [$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {
        lappend high_wires "[$net getName] [$layer getName]"
      }
    }
  }
}
verdict [expr {[llength $high_pins] == 0 && [llength $high_wires] == 0}] \
  "layers: pins and supply wires on $top_layer or below [lrange [concat $high_pins $high_wires] 0 3]"

# scan chains, traced from each scan_in port to its scan_out port
set plain {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend plain [$inst getName]
  }
}
verdict [expr {[llength $plain] == 0}] "scan: every flop is a scan flop ([llength $plain] not) [lrange $plain 0 3]"

# scan data may pass buffers and inverters that repair put in
proc scan_sinks {net} {
  set sinks {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set cell [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        lappend sinks $iterm
      } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} $cell]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $sinks
}

set chained 0
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || $out eq "NULL"} {
    lappend chain_faults "chain $chain has no ports"
    continue
  }
  set net [$port getNet]
  set length 0
  set domains {}
  set last ""
  set end ""
  while {$length <= 10 * $chain_limit} {
    set next ""
    set ports {}
    foreach sink [scan_sinks $net] {
      if {[string match *ITerm* $sink]} {
        set next [$sink getInst]
      } else {
        lappend ports [$sink getName]
      }
    }
    if {$next eq ""} {
      set end $ports
      break
    }
    incr length
    dict set domains [scan_clock_root [$next findITerm CLK]] 1
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {"scan_out\[$chain\]" ni $end} {
    lappend chain_faults "chain $chain does not end at its scan_out"
  }
  if {[dict size $domains] > 1} {
    lappend chain_faults "chain $chain crosses clocks [dict keys $domains]"
  }
  if {$last ne "" && [string match $scan_first_stage_pattern [$last getName]]} {
    lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
  incr chained $length
}
set scan_count [llength [scan_flops]]
verdict [expr {[llength $chain_faults] == 0}] "scan: $chain_count chains from scan_in to scan_out, one clock each [lrange $chain_faults 0 3]"
verdict [expr {$chained == $scan_count}] "scan: $chained of $scan_count scan flops on a chain"
set longest [tcl::mathfunc::max 0 {*}$lengths]
verdict [expr {$longest <= $chain_flow_limit && $longest <= $chain_limit}] \
  "scan: longest chain $longest flops, flow target $chain_flow_limit, limit $chain_limit"

# a row must name an item of this check that fails
dict for {key state} $listed {
  if {$state == 0} {
    verdict 0 "pending: $key names no item of this check"
  } elseif {$state == 1} {
    verdict 0 "pending: $key is listed, but its item passes, so the row must go"
  }
}

if {$failures > 0} {
  puts "check_floorplan $level: $failures failed, $open_items open"
  exit 1
}
if {$open_items > 0} {
  puts "check_floorplan $level: passed but for $open_items open item(s) in signoff/pending"
  exit 0
}
puts "check_floorplan $level: all passed"
exit 0
