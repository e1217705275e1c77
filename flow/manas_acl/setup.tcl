source [file dirname [file normalize [info script]]]/../lib/kit.tcl

set flow_design manas_acl
set flow_macros {}

# routing layers; M8 and M9 carry only the power grid
set flow_min_layer M2
set flow_max_layer M7

# partition views from the routed partitions: one abstract, one timing view a corner
set partitions {acl_match acl_counter}
set build_dir $repo_dir/build
proc partition_view {partition kind {corner slow}} {
  global build_dir
  set variable [string toupper [string map {acl_ {}} $partition]]_VIEWS
  set folder [expr {[info exists ::env($variable)] ? $::env($variable) : "$build_dir/$partition"}]
  if {$kind eq "lef"} {
    return $folder/$partition.lef
  }
  return $folder/${partition}_$corner.lib
}
set flow_block_lefs [lmap partition $partitions {partition_view $partition lef}]

# every corner's libraries include the partitions' view of that corner
rename corner_libraries kit_corner_libraries
proc corner_libraries {corner} {
  global partitions
  set files [kit_corner_libraries $corner]
  foreach partition $partitions {
    lappend files [partition_view $partition lib $corner]
  }
  return $files
}

# a partition's register count and mean clock arrival from its clk pin, from the summary beside a
# timing view
proc partition_registers {partition corner} {
  set summary [file rootname [partition_view $partition lib $corner]].clock
  set channel [open $summary]
  set text [read $channel]
  close $channel
  if {![regexp {registers (\d+) mean_arrival ([-\d.]+)} $text -> registers mean]} {
    error "$summary has no register summary"
  }
  return [list $registers $mean]
}

# A partition's own clock insertion, from the max_clock_tree_path arc of its clk pin in a timing
# view, at the clock slew at the pin: mean of rise and fall, in the view's time unit.
proc partition_insertion {view {slew 20.0}} {
  set file [open $view]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\);\s*\}\s*cell_fall\(\w+\) \{\s*values\("([^"]+)"\)} \
    $text -> template rise fall]} {
    error "$view has no max_clock_tree_path arc"
  }
  set start [string first "lu_table_template($template)" $text]
  if {$start < 0 || ![regexp -start $start {index_1\("([^"]+)"\)} $text -> index]} {
    error "$view has no template $template"
  }
  set index [split $index ,]
  set rise [split $rise ,]
  set fall [split $fall ,]
  set last [expr {[llength $index] - 2}]
  for {set at 0} {$at < $last && [lindex $index [expr {$at + 1}]] < $slew} {incr at} {}
  set share [expr {($slew - [lindex $index $at]) / ([lindex $index [expr {$at + 1}]] - [lindex $index $at])}]
  set total 0.0
  foreach values [list $rise $fall] {
    set low [lindex $values $at]
    set high [lindex $values [expr {$at + 1}]]
    set total [expr {$total + $low + $share * ($high - $low)}]
  }
  return [expr {$total / 2.0}]
}

proc read_partitions {} {
  global flow_block_lefs
  foreach lef $flow_block_lefs {
    read_lef $lef
  }
}

# the kit's parasitics stop at M7; the grid's M8 and M9 straps take the extraction rules' values
proc set_upper_layer_rc {} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# floorplan targets of the specification
set outline_aspect 1.5
set channel_max 12.0

# partition slots: north pair mirrored so that its pin edge faces the middle band
set slot(u_match0) {north west MX}
set slot(u_match1) {north east MX}
set slot(u_match2) {south west R0}
set slot(u_match3) {south east R0}
set slot(u_counter) {band centre R0}

# routing and port buffer strips along the north and south edges
set edge_strip 4.32
set port_buffer_inset 1.0

# top cells keep this far from the counter at the band ends
set band_keepout 2.0
set macro_halo 2.0
set tap_distance 25

# top ports by die edge
set port_edge(left) {clk rst_n hdr_*}
set port_edge(right) {act_*}
set port_edge(top) {ring_* tick}

# M7 pins keep a global routing cell clear of the straps
set pin_strap_clearance 0.6

# modules placed at the west band end, next to the parser ports; the rest go east
set band_west_modules {u_ingress u_length_line}
set band_ring_modules {u_ring_node}

# power grid: rails and M5/M6 straps in the band, M7 to M9 over the whole top; M8 and M9 at
# their widest, since the counter alone draws about 186 mA
set pdn_strap_pitch 10.8
set pdn_m7_width 0.544
set pdn_upper_width 2.0
set pdn_m8_pitch 20.0
set pdn_m9_pitch 10.0

# placement
set place_density 0.60

# scan: the top's own chains come first on its scan ports
set scan_chains [package_value TOP_CHAINS]
set scan_chain_limit 225
set scan_first_stage_pattern {*meta*}

# hold spare at the fast corner
set hold_margin 10.0

# routed ECO: a delay cell of about 35 ps at the slow corner, and the setup slack that must remain
set eco_delay_buffer BUFx2_ASAP7_75t_R
set eco_setup_reserve 60.0
set eco_rounds 4
set eco_setup_margin 10.0

# global route, and the margins of its repair
set route_adjustment 0.25
set repair_slew_margin 35
set repair_cap_margin 20

# fill cells of every threshold voltage and no decaps, which after routing can break spacing to the wires
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# clock: hand-placed trunk and taps, trees below the register taps only, delay buffers to balance
set root_buffer BUFx16f_ASAP7_75t_R
set trunk_buffer BUFx12f_ASAP7_75t_R
set trunk_step 70.0
set tap_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_slew 60
set delay_buffer BUFx2_ASAP7_75t_R
set delay_stage 25.0
set pin_delay_buffer BUFx4f_ASAP7_75t_R
set pin_delay_stage 30.0
# the kit's hold buffer, about three of the plain ones, for the long delay lines of the register taps
set coarse_delay_buffer HB4xp67_ASAP7_75t_R
set coarse_delay_stage 75.0

# flip-chip bumps of each supply on the top layer, the sign-off drop analysis's sources
set bump_layer M9
set bump_pitch 40.0
set bump_pad 16.0
set bump_source_step 2.0
