proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {text} {
  puts "FAIL idle power: $text"
  exit 1
}

proc sum_of {table args} {
  return [expr {[dict exists $table {*}$args] ? [dict get $table {*}$args] : 0.0}]
}

proc need_file {path what} {
  if {$path eq "" || ![file exists $path]} {
    fail "no $what [expr {$path eq "" ? "given" : $path}]"
  }
}

set kit_dir [env_or PLATFORM_DIR ""]
set sdc [env_or SDC constraints/manas_acl.func.sdc]
set vcd [env_or VCD ""]
set scope [env_or VCD_SCOPE idle_power_tb/dut]
set out [env_or OUT .]
set min_cycles [env_or MIN_CYCLES 1000]
set clock_period [env_or CLOCK_PERIOD_NS 1.0]
set unannotated_limit [env_or UNANNOTATED_LIMIT_PCT 0.5]
set unreached_limit [env_or UNREACHED_LIMIT_PCT 10.0]
set allowances [env_or MACRO_ALLOWANCES_MW ""]

set levels {manas_acl TOP acl_match MATCH acl_counter COUNTER}
foreach {level var} $levels {
  need_file [env_or ${var}_NETLIST ""] "$level netlist"
  need_file [env_or ${var}_SPEF ""] "$level parasitics"
}
need_file $kit_dir "kit folder"
need_file $sdc constraints
need_file $vcd "activity file"
file mkdir $out

# window length from the first and last time of the activity file
set stream [open $vcd]
set timescale ""
set first ""
while {[gets $stream line] >= 0} {
  if {[regexp {^\$timescale\s*(\d+)\s*(fs|ps|ns|us)} $line -> number unit]} {
    set timescale [expr {$number * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
  } elseif {[regexp {^\$timescale\s*$} $line] && [gets $stream line] >= 0 \
              && [regexp {^\s*(\d+)\s*(fs|ps|ns|us)} $line -> number unit]} {
    set timescale [expr {$number * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
  }
  if {[regexp {^#(\d+)} $line -> first]} {
    break
  }
}
seek $stream [expr {max(0, [file size $vcd] - 65536)}]
set last ""
foreach line [split [read $stream] "\n"] {
  regexp {^#(\d+)} $line -> last
}
close $stream
if {$timescale eq "" || $first eq "" || $last eq ""} {
  fail "no timescale or times in $vcd"
}
set window_ns [expr {($last - $first) * $timescale}]
set cycles [expr {round($window_ns / $clock_period)}]
puts [format "window: %.3f ns to %.3f ns, %d clk cycles" [expr {$first * $timescale}] [expr {$last * $timescale}] $cycles]
if {$cycles < $min_cycles} {
  fail "window of $cycles clk cycles, fewer than $min_cycles"
}

# typical corner of every flavour, then the srams
foreach vt {RVT LVT SLVT} {
  foreach {group release} {SIMPLE 211120.lib.gz INVBUF 220122.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib} {
    set lib $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_${release}
    need_file $lib library
    read_liberty $lib
  }
}
set sram_masters {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64}
foreach sram $sram_masters {
  need_file $kit_dir/lib/NLDM/$sram.lib library
  read_liberty $kit_dir/lib/NLDM/$sram.lib
}

# the hierarchy, a level from its own netlist
read_verilog $::env(MATCH_NETLIST)
read_verilog $::env(COUNTER_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design manas_acl

set instances {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in {acl_match acl_counter}} {
    dict lappend instances $master [get_full_name $cell]
  }
}
foreach level {acl_match acl_counter} count {4 1} {
  if {![dict exists $instances $level] || [llength [dict get $instances $level]] != $count} {
    fail "expected $count instances of $level"
  }
}

# parasitics, a block's once for each of its instances
read_spef $::env(TOP_SPEF)
foreach {level var} [lrange $levels 2 end] {
  foreach inst [dict get $instances $level] {
    read_spef -path $inst $::env(${var}_SPEF)
  }
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

read_vcd -scope $scope $vcd

# Pins with activity from the window, from the clock definitions or from a constant are annotated.
# Analysis does not carry activity through a macro output, so the logic that only the sram
# outputs feed stays unreached and counts as idle. The testbench fails when an sram output moves
# in the window, which keeps that exact.
set pins 0
set unannotated 0
set unreached 0
set missed [open $out/unannotated.txt w]
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    if {$origin eq "unknown"} {
      incr unreached
    } elseif {$origin ni {vcd clock constant}} {
      incr unannotated
      puts $missed "[get_full_name $pin] $origin"
    }
  }
}
close $missed
if {$pins == 0} {
  fail "no cell pins in the design"
}
set share [expr {100.0 * $unannotated / $pins}]
set unreached_share [expr {100.0 * $unreached / $pins}]
puts [format "annotation: %d of %d pins unannotated (%.3f%%, limit %s%%), %d behind sram outputs (%.3f%%, limit %s%%)" \
  $unannotated $pins $share $unannotated_limit $unreached $unreached_share $unreached_limit]
if {$share > $unannotated_limit} {
  fail [format "%.3f%% of the pins unannotated, above %s%%, see %s" $share $unannotated_limit $out/unannotated.txt]
}
if {$unreached_share > $unreached_limit} {
  fail [format "%.3f%% of the pins unreached, above %s%%" $unreached_share $unreached_limit]
}

set clock_activity [get_property [get_ports clk] activity]
puts [format "clk port: %.4g transitions per second, duty %.3f, from %s" {*}$clock_activity]

# Groups follow the cell and the leaf name. Clock gates and clock inverters go by cell; the
# tree builder's buffers and the flow's own clock cells are known only by their names, since
# they use the ordinary buffer cells.
proc group_of {cell leaf} {
  global sram_masters
  if {$cell in $sram_masters} {
    return sram
  }
  if {[string match ICG* $cell] || [string match CKINV* $cell]
      || [regexp {^(macro_clock_|port_clock_leaf_|clkbuf|clkload|cts|clk_trunk|clk_tap|clk_delay)} $leaf]} {
    return clock
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
    return register
  }
  return combinational
}

set groups {sram clock register combinational}
set level_names [concat manas_acl [dict get $instances acl_match] [dict get $instances acl_counter]]
set table {}
set srams {}
set cells [open $out/instances.tsv w]
puts $cells "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $cells [join [concat [list $name $cell] $power] \t]
  set path [split $name /]
  set level [expr {[llength $path] > 1 && [lindex $path 0] in $level_names ? [lindex $path 0] : "manas_acl"}]
  set group [group_of $cell [lindex $path end]]
  dict set table $level $group [expr {[sum_of $table $level $group] + [lindex $power 3]}]
  if {$group eq "sram"} {
    dict incr srams $cell
  }
}
close $cells

report_power -digits 4 > $out/report_power.rpt

puts ""
puts [format "%-12s %10s %10s %10s %14s %10s" level sram clock register combinational total]
set totals {}
foreach level $level_names {
  set sum 0.0
  set row [list $level]
  foreach group $groups {
    set value [expr {1e3 * [sum_of $table $level $group]}]
    lappend row $value
    set sum [expr {$sum + $value}]
    dict set totals $group [expr {[sum_of $totals $group] + $value}]
  }
  puts [format "%-12s %10.4f %10.4f %10.4f %14.4f %10.4f" {*}$row $sum]
}
set chip [tcl::mathop::+ {*}[dict values $totals]]
puts [format "%-12s %10.4f %10.4f %10.4f %14.4f %10.4f" chip {*}[dict values $totals] $chip]

# the sign-off's fixed allowance per macro, apart from the Liberty figures
set allowance 0.0
dict for {master count} $srams {
  if {![dict exists $allowances $master]} {
    fail "no allowance given for $master"
  }
  set allowance [expr {$allowance + $count * [dict get $allowances $master]}]
  puts [format "macros: %d x %s at %s mW" $count $master [dict get $allowances $master]]
}
puts ""
puts [format "idle chip, Liberty power:                   %.3f mW" $chip]
puts [format "idle chip, with sign-off macro allowances:  %.3f mW (%.3f + %.3f mW fixed)" \
  [expr {$chip + $allowance}] $chip $allowance]
puts [format "PASS idle power: chip %.3f mW, with allowances %.3f mW, %d cycles, %.3f%% of pins unannotated" \
  $chip [expr {$chip + $allowance}] $cycles $share]
exit 0
