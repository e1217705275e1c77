set kit_dir $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set design $::env(DESIGN)
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 28.0}]
set macros [expr {[info exists ::env(MACROS)] ? $::env(MACROS) : ""}]

if {![file exists $design]} {
  puts "FAIL slvt $level: no design $design"
  exit 1
}

# layout from DEF, or a netlist linked to the slow views
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macros {
  if {[string match *.lef $lef] && [file exists $lef]} {
    read_lef $lef
  }
}
if {[string match *.def $design]} {
  read_def $design
} else {
  foreach vt {RVT LVT SLVT} {
    foreach file [glob $kit_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
      read_liberty $file
    }
  }
  foreach lib $macros {
    if {[string match *.lib $lib]} {
      read_liberty $lib
    }
  }
  read_verilog $design
  link_design $level
}

# logic cells only: macros, partitions, taps, fill and decaps are left out
set count(R) 0
set count(L) 0
set count(SL) 0
set other 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
      || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    incr count($flavour)
  } else {
    incr other
  }
}

set total [expr {$count(R) + $count(L) + $count(SL) + $other}]
if {$total == 0} {
  puts "FAIL slvt $level: no logic cells in $design"
  exit 1
}
set share [expr {100.0 * $count(SL) / $total}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s slvt %s: %.1f%% SLVT (limit %.0f%%), cells %d: RVT %d, LVT %d, SLVT %d, other %d, from %s" \
  $verdict $level $share $limit $total $count(R) $count(L) $count(SL) $other $design]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
