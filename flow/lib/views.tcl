source [file dirname [info script]]/kit.tcl
source $flow_dir/$::env(LEVEL)/setup.tcl

# one corner a session, or the model takes the slow clock to output at every corner
load_stage_corners [list $::env(CORNER)]

# The constraints come without set_driving_cell, which the model would count into every arc.
read_constraints_propagated
if {[info exists ::env(SPEF)] && [file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
report_clock_latency

# The top's port timing needs the whole chip's mean clock arrival, so the registers' count and
# mean arrival from the clk pin go beside the timing view.
set registers [llength [get_cells -quiet -filter "ref_name !~ fake*" [all_registers -clock clk -edge_triggered]]]
set summary [open [file rootname $::env(VIEW_LIB)].clock w]
puts $summary [format "registers %d mean_arrival %.1f" $registers [mean_clock_arrival clk $::env(CORNER)]]
close $summary

write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) -cell_name $::env(LEVEL) $::env(VIEW_LIB)
# The top's drop analysis draws a block's current at the centre of each supply pin shape. Each
# strap is therefore given as abutting pieces of the top's strap pitch, so that the current leaves
# the top's grid along the strap as the block draws it; the metal is the same. The top itself sets
# no piece, and its supply pins stay whole.
if {[info exists ::env(VIEW_LEF)] && [info exists pdn_pin_piece]} {
  set block [ord::get_db_block]
  set piece [dbu $pdn_pin_piece]
  foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
      foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
          lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach box $boxes {
          lassign $box layer x0 y0 x1 y1
          set pieces [expr {max(1, ($x1 - $x0) / $piece)}]
          for {set i 0} {$i < $pieces} {incr i} {
            set start [expr {$x0 + $i * ($x1 - $x0) / $pieces}]
            set end [expr {$i == $pieces - 1 ? $x1 : $x0 + ($i + 1) * ($x1 - $x0) / $pieces}]
            odb::dbBox_create $bpin $layer $start $y0 $end $y1
          }
        }
        $bpin setPlacementStatus FIRM
      }
    }
  }
}
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
