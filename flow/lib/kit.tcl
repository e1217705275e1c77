set flow_dir [file normalize [file dirname [info script]]/..]
set repo_dir [file dirname $flow_dir]

if {[info exists ::env(PLATFORM_DIR)]} {
  set kit_dir $::env(PLATFORM_DIR)
} else {
  set kit_dir $::env(FLOW_HOME)/platforms/asap7
}

set tap_master TAPCELL_ASAP7_75t_R
set site_name asap7sc7p5t

# plain flops and their scan forms, same D, CLK and QN
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# slow corner views, every threshold voltage that synthesis may use
proc read_kit_views {} {
  global kit_dir flow_macros
  foreach vt {RVT LVT SLVT} {
    foreach group {SIMPLE INVBUF AO OA SEQ} {
      read_liberty [lindex [glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
  }
  foreach macro $flow_macros {
    read_liberty $kit_dir/lib/NLDM/$macro.lib
  }
}

proc read_kit {} {
  global kit_dir flow_macros
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $flow_macros {
    read_lef $kit_dir/lef/$macro.lef
  }
  read_kit_views
}

proc package_value {name} {
  global repo_dir
  set file [open $repo_dir/rtl/acl_pkg.sv]
  set text [read $file]
  close $file
  if {![regexp "localparam\\s+int\\s+$name\\s*=\\s*(\\d+)" $text -> value]} {
    error "acl_pkg has no $name"
  }
  return $value
}

# slow corner parasitics and the cells that repair may not add
proc set_layout_rules {} {
  global kit_dir flow_min_layer flow_max_layer
  source $kit_dir/setRC.tcl
  set_routing_layers -signal $flow_min_layer-$flow_max_layer -clock M4-$flow_max_layer
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_SL}
}

set constrained 0
proc read_constraints {} {
  global constrained
  if {[info exists ::env(SDC_FILE)] && [file exists $::env(SDC_FILE)]} {
    read_sdc $::env(SDC_FILE)
    set constrained 1
    return 1
  }
  puts "no constraints: [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : {SDC_FILE unset}}]"
  return 0
}

proc load_stage {} {
  read_db $::env(STAGE_IN)
  read_kit_views
  set_layout_rules
}

proc save_stage {} {
  write_db $::env(STAGE_OUT).odb
  write_def $::env(STAGE_OUT).def
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc report_stage_figures {} {
  global constrained
  report_design_area
  if {$constrained} {
    report_worst_slack -max
    report_tns
  }
}

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
