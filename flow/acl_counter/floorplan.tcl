source [file dirname [info script]]/../lib/kit.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/acl_counter/setup.tcl

read_kit
read_verilog $::env(STAGE_IN)
link_design $flow_design

# outline fixed at RTL freeze
lassign [netlist_area] macro_area cell_area
lassign $die_size die_width die_height
set core_width [expr {$die_width - 2 * $core_margin}]

# two banks at each corner, then the crossbar and queues in the centre
lassign [master_size fakeregfile_128x64] ram_width ram_height
set end_width [expr {4 * $ram_width + 2 * $bank_gap + $macro_gap}]
set least_width [expr {2 * $end_width + $centre_min}]
if {$core_width < $least_width} {
  error "outline: the core is too narrow for the banks"
}
if {$die_height - 2 * $core_margin < 2 * $ram_height + $middle_min} {
  error "outline: the core is too short for two rows of banks"
}
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

set core [[ord::get_db_block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, cells %.0f um2, macros %.0f um2, %.1f%% before taps" \
  $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]]

# each bank: counter SRAM (MY, pins east) and burst SRAM (R0, pins west) facing the bank logic between them
set banks {}
foreach ram [block_macros fakeregfile_128x64] {
  dict lappend banks [instance_index $ram] $ram
}
if {[dict size $banks] != 8} {
  error "expected eight banks of two register files, found [dict size $banks]"
}
set bank_x [list \
  $core_x0 \
  [expr {$core_x0 + 2 * $ram_width + $bank_gap + $macro_gap}] \
  [expr {$core_x1 - $end_width}] \
  [expr {$core_x1 - 2 * $ram_width - $bank_gap}]]
set bank_y [list [expr {$core_y1 - $ram_height}] $core_y0]
set bank 0
foreach y $bank_y {
  foreach x $bank_x {
    foreach ram [dict get $banks $bank] {
      if {[string match *counter* [$ram getName]]} {
        place_block $ram $x $y MY
      } else {
        place_block $ram [expr {$x + $ram_width + $bank_gap}] $y R0
      }
    }
    incr bank
  }
}

# The register files leave M4 open for 0.1 um inside the pin edge, where their VDD straps start 48 nm
# from the edge level with some pins. A via to M5 on the first track there puts its M4 landing on the
# strap, so M5 is kept out of that strip and the pins are reached on M4 from outside.
block_pin_edge_vias [block_macros fakeregfile_128x64] M5 $pin_edge_keepout

# pins by interface: stages 0 and 1 and the results of u_match0 north, stages 2 and 3 and u_match2 south
proc stage_pins {stage} {
  set names [list "upd_valid\[$stage\]"]
  lappend names {*}[bus_slice upd_index [expr {8 * $stage}] [expr {8 * $stage + 7}]]
  lappend names "flip_valid\[$stage\]"
  lappend names {*}[bus_slice flip_kind [expr {2 * $stage}] [expr {2 * $stage + 1}]]
  lappend names {*}[bus_slice flip_index [expr {8 * $stage}] [expr {8 * $stage + 7}]]
  lappend names "flip_epoch\[$stage\]"
  return $names
}

proc result_pins {bit} {
  set names {}
  foreach direction {in out} {
    lappend names "res_${direction}_valid\[$bit\]" "res_${direction}_hit\[$bit\]"
    lappend names {*}[bus_slice res_${direction}_index [expr {8 * $bit}] [expr {8 * $bit + 7}]]
    lappend names {*}[bus_slice res_${direction}_action [expr {32 * $bit}] [expr {32 * $bit + 31}]]
  }
  return $names
}

set half [expr {$scan_chains / 2}]
place_edge_pins north 0.010 0.100 [stage_pins 0]
place_edge_pins north 0.110 0.200 [concat [port_bits rst_n] [port_bits upd_len] [port_bits upd_stall]]
place_edge_pins north 0.220 0.580 [result_pins 0]

# The clock enters near the middle of the north edge, below the top's trunk, so that both ends
# of the partition are equally far from it.
place_edge_pins north 0.585 0.595 [port_bits clk]

place_edge_pins north 0.600 0.780 [concat [port_bits scan_en] [bus_slice scan_in 0 [expr {$half - 1}]] \
  [bus_slice scan_out 0 [expr {$half - 1}]]]
place_edge_pins north 0.800 0.890 [concat [port_bits cfg_in_valid] [port_bits cfg_in_data] [port_bits cfg_out_valid] \
  [port_bits cfg_out_data] [port_bits tick] [port_bits cfg_window]]
place_edge_pins north 0.900 0.990 [stage_pins 1]
place_edge_pins south 0.010 0.100 [stage_pins 2]
place_edge_pins south 0.220 0.580 [result_pins 1]
place_edge_pins south 0.600 0.780 [concat [bus_slice scan_in $half [expr {$scan_chains - 1}]] \
  [bus_slice scan_out $half [expr {$scan_chains - 1}]]]
place_edge_pins south 0.900 0.990 [stage_pins 3]
check_all_pins_placed

# The flip outputs have 200 ps of the cycle inside the partition, so their registers stand at the pins.
for {set stage 0} {$stage < [package_value STAGES]} {incr stage} {
  place_at_port_pins flip_registers_$stage [lsearch -all -inline [stage_pins $stage] flip_*] $port_register_reach
}

size_macro_clock_gates $sram_gate_master

# rows stop at the macro keep-outs, taps in every row
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage
