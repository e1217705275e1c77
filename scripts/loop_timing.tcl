# worst setup and hold of the read-modify-write loop's registers, from a sign-off run's layout,
# parasitics and effective constraints
set run $::env(RUN)
set kit $::env(PLATFORM_DIR)/lib/NLDM

proc corner_libraries {run tag} {
  global kit
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {SIMPLE 211120.lib.gz INVBUF 220122.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib} {
      set name asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}
      set copy [glob -nocomplain $run/liberty$kit/$name]
      lappend files [expr {[llength $copy] ? [lindex $copy 0] : "$kit/$name"}]
    }
  }
  lappend files $kit/fakeregfile_128x64.lib
  return $files
}

set groups {
  flip_message *u_rmw.message_valid*
  flip_sent *u_rmw.result_burst?63?*
  burst_word *u_rmw.result_burst*
  counter_word *u_rmw.result_counter*
}

foreach {tag side} {SS max FF min} {
  sta::clear_sta
  foreach file [corner_libraries $run $tag] {
    read_liberty $file
  }
  if {![info exists loaded]} {
    read_db $run/layout/final.odb
    set loaded 1
  }
  read_spef $run/parasitics/$tag.spef
  # the effective constraints are written in ns
  set_cmd_units -time ns -capacitance fF
  read_sdc $run/timing/func/$tag/effective.sdc
  foreach {group pattern} $groups {
    set pins [get_pins -hierarchical $pattern/D]
    if {[llength $pins] == 0} {
      error "loop_timing: no pin matches $pattern/D"
    }
    set path [lindex [find_timing_paths -path_delay $side -to $pins -group_path_count 1] 0]
    if {$path eq ""} {
      error "loop_timing: no $side path to $pattern"
    }
    set slack [expr {1e3 * [get_property $path slack]}]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "loop %s %s %-12s %8.1f ps  %s -> %s" $tag [expr {$side eq "max" ? "setup" : "hold"}] $group $slack $start $end]
  }
}
