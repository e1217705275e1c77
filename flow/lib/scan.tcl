proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# DFFHQN and SDFH share D, CLK and QN, so the scan flop takes over the same nets
proc scan_swap_flops {} {
  global scan_twins
  set block [ord::get_db_block]
  set scan_enable [port_net scan_en]
  set swapped 0
  set left {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {[string match SDF* $name] || [string match ICG* $name]} {
      continue
    }
    set twin ""
    foreach {plain scan} $scan_twins {
      if {[string match ${plain}_* $name]} {
        set twin [[ord::get_db] findMaster [string map [list $plain $scan] $name]]
      }
    }
    if {$twin eq ""} {
      lappend left "[$inst getName] ($name)"
      continue
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $inst_name]
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
  if {[llength $left] > 0} {
    error "scan: flops without a scan form: [lrange $left 0 19]"
  }
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set through [$inst findITerm CLK]
    if {$through eq "NULL"} {
      set through [$inst findITerm A]
    }
    if {$through eq "NULL"} {
      return ""
    }
    set net [$through getNet]
  }
  return ""
}

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_side {name} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set distances [list \
    north [expr {[$die yMax] - [$box yMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] \
    west [expr {[$box xMin] - [$die xMin]}]]
  set side north
  set best inf
  foreach {name distance} $distances {
    if {$distance < $best} {
      set side $name
      set best $distance
    }
  }
  return [list $side [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# split a list into count runs of nearly equal length
proc split_even {items count} {
  set runs {}
  set total [llength $items]
  set start 0
  for {set run 0} {$run < $count} {incr run} {
    set end [expr {($run + 1) * $total / $count}]
    lappend runs [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $runs
}

# Flops of one clock domain in chains by location. Each chain takes a band of flops facing its
# scan_in pin and runs out from the pin edge and back to it, so both ends stay near the pins.
proc scan_order_domain {flops chains} {
  set by_side {}
  foreach chain $chains {
    lassign [pin_side "scan_in\[$chain\]"] side x y
    dict lappend by_side $side [list $chain $x $y]
  }

  # share the flops between pin edges by distance from each edge
  set keyed {}
  foreach flop $flops {
    lassign [flop_center $flop] x y
    lappend keyed [list $flop $x $y]
  }
  set orders {}
  set sides [dict keys $by_side]
  if {[llength $sides] == 1} {
    set groups [list [lindex $sides 0] $keyed]
  } else {
    set first [lindex $sides 0]
    set axis [expr {$first in {north south} ? 2 : 1}]
    set descending [expr {$first in {north east}}]
    set sorted [lsort -integer -index $axis [expr {$descending ? "-decreasing" : "-increasing"}] $keyed]
    set share [expr {[llength $sorted] * [llength [dict get $by_side $first]] / [llength $chains]}]
    set groups [list $first [lrange $sorted 0 [expr {$share - 1}]]]
    set rest [lrange $sorted $share end]
    set others [lrange $sides 1 end]
    if {[llength $others] > 1} {
      error "scan: pins on more than two edges"
    }
    lappend groups [lindex $others 0] $rest
  }

  foreach {side members} $groups {
    set pins [dict get $by_side $side]
    set along [expr {$side in {north south} ? 1 : 2}]
    set across [expr {$side in {north south} ? 2 : 1}]
    set inward [expr {$side in {north east} ? "-decreasing" : "-increasing"}]
    set outward [expr {$side in {north east} ? "-increasing" : "-decreasing"}]
    set pins [lsort -real -index $along $pins]
    set bands [split_even [lsort -integer -index $along $members] [llength $pins]]
    foreach pin $pins band $bands {
      lassign [split_even [lsort -integer -index $along $band] 2] out back
      set order {}
      foreach item [lsort -integer -index $across $inward $out] {
        lappend order [lindex $item 0]
      }
      foreach item [lsort -integer -index $across $outward $back] {
        lappend order [lindex $item 0]
      }
      dict set orders [lindex $pin 0] $order
    }
  }
  return $orders
}

# A chain must not end on the first stage of a synchronizer, where the crossing check fails it.
proc scan_fix_chain_end {order pattern} {
  set last [expr {[llength $order] - 1}]
  if {![string match $pattern [[lindex $order $last] getName]]} {
    return $order
  }
  for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
    if {![string match $pattern [[lindex $order $index] getName]]} {
      set swap [lindex $order $index]
      lset order $index [lindex $order $last]
      lset order $last $swap
      return $order
    }
  }
  error "scan: every flop of a chain is a synchronizer first stage"
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

proc scan_connect_chain {chain order} {
  set block [ord::get_db_block]
  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop QN]
  }

  # the port was tied low until now
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    set drivers {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach driver $drivers {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $port connect $previous
}

proc scan_stitch {chain_count limit pattern} {
  set domains {}
  foreach flop [scan_flops] {
    set root [scan_clock_root [$flop findITerm CLK]]
    if {$root eq ""} {
      error "scan: no clock port found behind [$flop getName]"
    }
    dict lappend domains $root $flop
  }

  # chains divided between clock domains by flop count, at least one each
  set total [llength [scan_flops]]
  set names [lsort [dict keys $domains]]
  if {[llength $names] > $chain_count} {
    error "scan: [llength $names] clock domains for $chain_count chains"
  }
  set next 0
  set left $chain_count
  foreach name $names {
    set flops [dict get $domains $name]
    set domains_left [expr {[llength $names] - [lsearch $names $name] - 1}]
    set count [expr {max(1, min($left - $domains_left, round(double($chain_count) * [llength $flops] / $total)))}]
    if {$domains_left == 0} {
      set count $left
    }
    set chains {}
    for {set chain $next} {$chain < $next + $count} {incr chain} {
      lappend chains $chain
    }
    set orders [scan_order_domain $flops $chains]
    dict for {chain order} $orders {
      set order [scan_fix_chain_end $order $pattern]
      if {[llength $order] > $limit} {
        error "scan: chain $chain holds [llength $order] flops, more than $limit"
      }
      scan_connect_chain $chain $order
      puts [format "scan: chain %2d clock %s %4d flops" $chain $name [llength $order]]
    }
    incr next $count
    incr left -$count
  }
}
