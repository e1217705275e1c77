set kit_dir $::env(PLATFORM_DIR)
set step [expr {[info exists ::env(STEP)] ? $::env(STEP) : "flat"}]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {text} {
  puts "FAIL flat: $text"
  exit 1
}

proc need_file {path what} {
  if {$path eq "" || ![file exists $path]} {
    fail "no $what [expr {$path eq "" ? "given" : $path}]"
  }
}

set corner_tags {slow SS typical TT fast FF}
set library_releases {SIMPLE 211120.lib.gz INVBUF 220122.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib}
set sram_libraries {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64}

# kit cells of one corner in every flavour; the srams have one typical view for all corners
proc read_corner {corner} {
  global kit_dir corner_tags library_releases sram_libraries
  set tag [dict get $corner_tags $corner]
  foreach vt {RVT LVT SLVT} {
    foreach {group release} $library_releases {
      read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}
    }
  }
  foreach sram $sram_libraries {
    read_liberty $kit_dir/lib/NLDM/$sram.lib
  }
}

# estimated parasitics of a placed level, where no extracted ones exist yet
if {$step eq "estimate"} {
  set layout [env_or LAYOUT ""]
  need_file $layout layout
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef [env_or MACRO_LEFS ""] {
    read_lef $lef
  }
  read_corner slow
  foreach lib [env_or MACRO_LIBS ""] {
    read_liberty $lib
  }
  read_def $layout
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  file mkdir [file dirname $::env(SPEF)]
  estimate_parasitics -placement -spef_file $::env(SPEF)
  puts "estimated parasitics: $::env(SPEF) from $layout"
  exit 0
}

set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set insertion_limit [env_or INSERTION_LIMIT 595]
set sram_hold_min [env_or SRAM_HOLD_MIN 0]
set sram_hold_target [env_or SRAM_HOLD_TARGET 10]
set sdc [env_or SDC constraints/manas_acl.$mode.sdc]
file mkdir $out

set levels {manas_acl TOP acl_match MATCH acl_counter COUNTER}
foreach {level var} $levels {
  need_file [env_or ${var}_NETLIST ""] "$level netlist"
}
need_file $sdc constraints

# the whole hierarchy, each level from its own netlist
read_corner $corner
foreach {level var} [lrange $levels 2 end] {
  read_verilog $::env(${var}_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design manas_acl

set contexts {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in {acl_match acl_counter}} {
    dict lappend contexts $master [get_full_name $cell]
  }
}
foreach level {acl_match acl_counter} count {4 1} {
  if {![dict exists $contexts $level] || [llength [dict get $contexts $level]] != $count} {
    fail "expected $count instances of $level"
  }
}
set instances [concat [dict get $contexts acl_match] [dict get $contexts acl_counter]]

# parasitics of each level; a block's are read once for each of its instances
set sources {}
foreach {level var} $levels {
  set spef [env_or ${var}_SPEF ""]
  if {$spef eq ""} {
    lappend sources "$level: no parasitics"
    continue
  }
  need_file $spef "$level parasitics"
  if {$level eq "manas_acl"} {
    read_spef $spef
  } else {
    foreach inst [dict get $contexts $level] {
      read_spef -path $inst $spef
    }
  }
  lappend sources "$level: $spef"
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# endpoints grouped by the level instance they lie in; the rest is the top
foreach inst $instances {
  group_path -name $inst -to [get_cells $inst/*]
}

set summary [open $out/summary.txt w]
set verdict PASS
proc note {text} {
  global summary
  puts $text
  puts $summary $text
}
proc judge {ok text} {
  global verdict
  if {!$ok} {
    set verdict FAIL
  }
  note "[expr {$ok ? "PASS" : "FAIL"}] $text"
}

note "flat timing, mode $mode, corner $corner, constraints $sdc"
foreach {level var} $levels {
  note "netlist $level: $::env(${var}_NETLIST)"
}
foreach source $sources {
  note "parasitics $source"
}

report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $out/hold.rpt

# worst paths that start or end in each instance of PATH_INSTANCES, one report an instance
foreach inst [env_or PATH_INSTANCES ""] {
  if {$inst ni $instances} {
    fail "no level instance $inst"
  }
  set cells [get_cells $inst/*]
  set file $out/$inst.rpt
  close [open $file w]
  foreach delay {max min} check {setup hold} {
    foreach side {from to} {
      set stream [open $file a]
      puts $stream "$check, paths $side $inst\n"
      close $stream
      report_checks -path_delay $delay -$side $cells -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $file
    }
  }
}

# worst slack and failing endpoints of each context, from the endpoint tables
proc group_table {delay} {
  global out
  set file $out/endpoints_$delay.rpt
  report_checks -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -format end -digits 1 -no_line_splits > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set table {}
  set group ""
  foreach line [split $text "\n"] {
    if {[regexp {^\S+ group (.+)$} $line -> name]} {
      set group $name
      continue
    }
    if {$group ne "" && [regexp {^(\S+)(?: \([^)]*\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((?:VIOLATED|MET)\)} $line -> pin required arrival slack]} {
      dict lappend table $group $slack
    }
  }
  return $table
}

foreach delay {max min} check {setup hold} {
  set table [group_table $delay]
  if {![dict size $table]} {
    judge 0 "$check: no endpoint table"
    continue
  }
  set merged {}
  dict for {group slacks} $table {
    set context [expr {$group in $instances ? $group : "top"}]
    foreach slack $slacks {
      dict lappend merged $context $slack
    }
  }
  foreach context [concat top $instances] {
    if {![dict exists $merged $context]} {
      judge 0 [format "%-5s %-10s no endpoints" $check $context]
      continue
    }
    set slacks [dict get $merged $context]
    set worst [tcl::mathfunc::min {*}$slacks]
    set failing 0
    set total 0.0
    foreach slack $slacks {
      if {$slack < 0} {
        incr failing
        set total [expr {$total + $slack}]
      }
    }
    judge [expr {$failing == 0}] [format "%-5s %-10s wns %8.1f ps  tns %10.1f ps  failing %6d of %6d endpoints" \
      $check $context $worst $total $failing [llength $slacks]]
  }
}

# clock insertion from each clock port to every register and macro clock pin, across the levels
report_clock_latency -include_internal_latency -digits 1 > $out/clock_latency.rpt
set srams {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell ref_name] in $sram_libraries} {
    lappend srams $cell
  }
}
set sinks [all_registers -clock_pins]
foreach sram $srams {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend sinks $pin
    }
  }
}
set latest {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || [string match *INF $arrival]} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {![dict exists $latest $name] || $arrival > [lindex [dict get $latest $name] 0]} {
      dict set latest $name [list $arrival [get_full_name $pin]]
    }
  }
}
if {![dict exists $latest clk]} {
  judge 0 "insertion: no clk arrival at any register"
}
foreach name [lsort [dict keys $latest]] {
  lassign [dict get $latest $name] arrival pin
  judge [expr {$arrival <= $insertion_limit}] [format "insertion %-8s %6.1f ps, limit %s ps, at %s" $name $arrival $insertion_limit $pin]
}

# hold at every sram input pin, fast corner, design review DR-13
if {$corner eq "fast"} {
  if {![llength $srams]} {
    judge 0 "sram hold: no sram found"
  }
  set below_target 0
  set sram_report [open $out/sram_hold.rpt w]
  foreach sram $srams {
    set inputs {}
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        lappend inputs $pin
      }
    }
    set worst ""
    set worst_pin ""
    foreach pin $inputs {
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack eq "INF"} {
        continue
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name $pin]
      }
    }
    if {$worst eq ""} {
      puts $sram_report [format "%-60s untimed" [get_full_name $sram]]
      judge 0 "sram hold [get_full_name $sram]: no timed input"
      continue
    }
    puts $sram_report [format "%-60s %8.1f ps at %s" [get_full_name $sram] $worst $worst_pin]
    if {$worst < $sram_hold_min} {
      judge 0 [format "sram hold %s %.1f ps at %s" [get_full_name $sram] $worst $worst_pin]
    } elseif {$worst < $sram_hold_target} {
      incr below_target
      note [format "note sram hold %s %.1f ps at %s, under the %s ps target" [get_full_name $sram] $worst $worst_pin $sram_hold_target]
    }
  }
  close $sram_report
  judge 1 [format "sram hold checked at %d srams, %d below the %s ps target" [llength $srams] $below_target $sram_hold_target]
}

note "$verdict flat $mode $corner"
close $summary
exit [expr {$verdict eq "PASS" ? 0 : 1}]
