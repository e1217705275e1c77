
# first register behind a port, through buffers and logic; none for a partition pin
proc port_first_register {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        return ""
      }
      if {[$master isSequential]} {
        return $inst
      }
      set output [$inst findITerm Y]
      if {$output ne "NULL"} {
        set next [$output getNet]
      }
    }
    set net $next
  }
  return ""
}

# ports timed against clk: the parser's inputs, tick, and the scan inputs of the clk chains
proc clk_input_ports {} {
  set ports {}
  foreach port [get_ports {hdr_valid hdr_data[*] hdr_len[*] tick scan_in[*]}] {
    set name [get_full_name $port]
    if {[string match scan_in* $name]} {
      set flop [port_first_register $name]
      if {$flop ne "" && [scan_clock_root [$flop findITerm CLK]] ne "clk"} {
        continue
      }
    }
    lappend ports $port
  }
  return $ports
}

# mean clk arrival of the whole chip at a corner: the top's registers, and each partition's at its
# pin's arrival plus their own mean from the summary beside its timing view
proc chip_mean_arrival {corner} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set time [clock_arrival $pin $corner]
    if {$time ne ""} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    lassign [partition_registers [$master getName] $corner] registers own
    set time [clock_arrival [get_pins [$inst getName]/clk] $corner]
    set total [expr {$total + $registers * ($time + $own)}]
    incr count $registers
  }
  return [expr {$total / $count}]
}

# The port delays count from the registers' mean clock arrival. On the top alone that is the mean
# of the top's own registers, which the balance sets at the partitions' mean at the slow corner. In
# the whole chip the mean differs by what the routing and the other corners leave, and port data
# arrive that much earlier against the top's registers. Hold repair sees the clk input ports
# earlier by the largest difference of the corners loaded.
proc tighten_port_hold {corners} {
  set reference [at_mean_arrival clk]
  set pin [lindex $reference [expr {[lsearch $reference -reference_pin] + 1}]]
  set margin 0.0
  foreach corner $corners {
    set top [clock_arrival $pin $corner]
    set chip [chip_mean_arrival $corner]
    puts [format "ports: %s reference %.1f ps, chip mean %.1f ps" $corner $top $chip]
    set margin [expr {max($margin, $top - $chip)}]
  }
  set_input_delay {*}$reference -min [expr {-$margin}] [clk_input_ports]
  puts [format "ports: clk inputs %.1f ps earlier for hold" $margin]
}
