source [file dirname [file normalize [info script]]]/../lib/kit.tcl

set flow_design manas_acl
set flow_macros {}

# routing layers; M8 and M9 carry only the power grid
set flow_min_layer M2
set flow_max_layer M7

# partition views, from the partitions' own placed databases unless given
set build_dir $repo_dir/build
foreach {partition var} {acl_match MATCH acl_counter COUNTER} {
  foreach kind {lef lib} {
    set name ${var}_[string toupper $kind]
    if {[info exists ::env($name)]} {
      set part_view($partition,$kind) $::env($name)
    } else {
      set part_view($partition,$kind) $build_dir/$partition/$partition[expr {$kind eq "lib" ? "_slow" : ""}].$kind
    }
  }
}
set flow_block_lefs [list $part_view(acl_match,lef) $part_view(acl_counter,lef)]
set flow_block_libs [list $part_view(acl_match,lib) $part_view(acl_counter,lib)]

# timing views first, so that every stage links the partitions with them
if {![info exists partition_views_read]} {
  foreach lib $flow_block_libs {
    read_liberty $lib
  }
  set partition_views_read 1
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

# top cells keep this far from the counter at the band ends
set band_keepout 2.0
set macro_halo 2.0
set tap_distance 25

# top ports by die edge
set port_edge(left) {clk rst_n hdr_*}
set port_edge(right) {act_*}
set port_edge(top) {ring_* tick}
set port_edge(bottom) {scan_*}

# power grid above the partitions
set pdn_strap_pitch 10.8
set pdn_m7_width 0.544
set pdn_upper_width 1.6
set pdn_upper_pitch 20.0

# placement
set place_density 0.60

# scan: the top's own chains come first on its scan ports
set scan_chains [package_value TOP_CHAINS]
set scan_chain_limit 225
set scan_first_stage_pattern {*meta*}
