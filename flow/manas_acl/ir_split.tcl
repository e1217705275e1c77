source [file dirname [file normalize [info script]]]/../lib/kit.tcl
source $flow_dir/manas_acl/setup.tcl
# the layout as DEF, since the drop analysis of sign-off reads it so
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out_dir $::env(SPLIT_DIR)
file mkdir $out_dir

# sheet and cut resistance in ohms, the kit's extraction values; the kit's LEF leaves M8 and M9 at 0
set layer_ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}

# layer groups whose resistance is taken out in turn
set groups {
  all {}
  without_M9 {M9}
  without_V8 {V8}
  without_M8 {M8}
  without_V7 {V7}
  without_M7 {M7}
  without_V6 {V6}
  without_M1_M6 {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5}
}

# each partition draws the power of its own sign-off run, the top's cells their share of the rest
foreach {name watts} $::env(PARTITION_POWER) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  dict set partition_power $name $watts
}
set top_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $partition_power [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    lappend top_cells $inst
  }
}
set top_watts [expr {$::env(TOP_POWER)}]
foreach inst $top_cells {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$top_watts / [llength $top_cells]}]
}
dict for {name watts} $partition_power {
  set_pdnsim_inst_power -inst $name -power $watts
}

# bump sources: the points that bumps.tcl wrote, each a pad of the strap's width on M9
set file [open $::env(SOURCES)]
set text [read $file]
close $file
set sources(VDD) {}
set sources(VSS) {}
set current ""
foreach line [split $text "\n"] {
  if {[regexp {^(VDD|VSS) = } $line -> current]} {
    continue
  }
  if {[regexp {\["(M[0-9]+)", ([0-9.]+), ([0-9.]+)\]} $line -> layer x y]} {
    if {$current eq ""} {
      error "source point outside a net list: $line"
    }
    lappend sources($current) [list $layer $x $y]
  }
}
foreach net {VDD VSS} {
  if {[llength $sources($net)] == 0} {
    error "no sources for $net in $::env(SOURCES)"
  }
}

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
set half_pad [dbu [expr {$pdn_upper_width / 2}]]
foreach net {VDD VSS} {
  set db_net [$block findNet $net]
  set wire [odb::dbSWire_create $db_net ROUTED]
  foreach port [$db_net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$db_net getBTerms] 0]
  set pin [odb::dbBPin_create $port]
  foreach source $sources($net) {
    lassign $source layer x y
    set x [dbu $x]
    set y [dbu $y]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half_pad}] [expr {$y - $half_pad}] \
      [expr {$x + $half_pad}] [expr {$y + $half_pad}]
  }
  $pin setPlacementStatus FIRM
}

# worst drop at each partition and over the top's own cells
proc worst_drops {file_name net} {
  set worst {}
  set file [open $file_name]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set drop [expr {$net eq "VDD" ? 0.7 - $volts : $volts}]
    set key [expr {[string match u_match* $inst] || $inst eq "u_counter" ? $inst : "top_cells"}]
    if {![dict exists $worst $key] || $drop > [dict get $worst $key]} {
      dict set worst $key $drop
    }
  }
  close $file
  return $worst
}

set report [open $out_dir/split.rpt w]
foreach net [split $::env(SPLIT_NETS)] {
  dict for {group layers} $groups {
    if {[info exists ::env(SPLIT_GROUPS)] && [lsearch $::env(SPLIT_GROUPS) $group] < 0} {
      continue
    }
    foreach {layer ohms} $layer_ohms {
      set scale [expr {[lsearch $layers $layer] >= 0 ? 1e-4 : 1.0}]
      [$tech findLayer $layer] setResistance [expr {$ohms * $scale}]
    }
    set voltages $out_dir/$net.$group.csv
    analyze_power_grid -net $net -voltage_file $voltages
    set line "$net $group"
    dict for {key drop} [worst_drops $voltages $net] {
      append line [format " %s %.2fmV" $key [expr {$drop * 1000}]]
    }
    puts $report $line
    puts "split: $line"
    flush $report
  }
}
close $report
