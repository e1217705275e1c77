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

# kit corners and the releases of the cell libraries, the same ones that sign-off reads
set corner_tags {slow SS typical TT fast FF}
set library_releases {SIMPLE 211120.lib.gz INVBUF 220122.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib}

proc corner_libraries {corner} {
  global kit_dir flow_macros corner_tags library_releases
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach {group release} $library_releases {
      lappend files $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}
    }
  }
  # the macros have one typical view, which serves every corner
  foreach macro $flow_macros {
    lappend files $kit_dir/lib/NLDM/$macro.lib
  }
  return $files
}

# slow corner views, every threshold voltage that synthesis may use
proc read_kit_views {} {
  foreach file [corner_libraries slow] {
    read_liberty $file
  }
}

# one scene per corner; must come before any library is read
proc read_corner_views {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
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

  # the kit estimates clock wires at 51 ohm/um, the tree is routed on M5 with 19
  set_wire_rc -clock -layer M5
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

proc load_stage_corners {corners} {
  read_corner_views $corners
  read_db $::env(STAGE_IN)
  set_layout_rules
}

# Behind the tree the SDC takes its port delays from the registers' mean clock arrival.
proc read_constraints_propagated {} {
  set ::clock_tree_built 1
  set timed [read_constraints]
  set_propagated_clock [all_clocks]
  return $timed
}

# worst slack and total negative slack of setup and hold at each corner, in ps
proc report_corner_timing {corners} {
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
      lappend figures [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    }
    puts [format "timing %-8s setup wns %8.1f tns %10.1f  hold wns %8.1f tns %10.1f" $corner {*}$figures]
  }
}

# placed cells without taps and fill, their area, and the macros
proc report_cell_count {} {
  set cells 0
  set area 0.0
  set physical 0
  set macros 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
    } elseif {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      incr physical
    } else {
      incr cells
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  puts [format "cells %d, cell area %.1f um2, macros %d, taps and fill %d" $cells $area $macros $physical]
}

# each clock gate that drives a macro clock pin, with that macro; the gated nets are clock nets
proc macro_clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    foreach iterm [$output getITerms] {
      if {[[$iterm getInst] isBlock]} {
        $output setSigType CLOCK
        lappend gates $inst [$iterm getInst]
        break
      }
    }
  }
  return $gates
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
