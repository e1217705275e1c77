source [file dirname [info script]]/kit.tcl
source $flow_dir/$::env(LEVEL)/setup.tcl

global kit_dir
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $flow_macros {
  read_lef $kit_dir/lef/$macro.lef
}
if {[info exists flow_block_lefs]} {
  foreach lef $flow_block_lefs {
    read_lef $lef
  }
}
read_def $::env(STAGE_IN)

# cells and macros over the placement density map, no supply wires
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [microns [$die xMax]] [microns [$die yMax]]] -width 800 $::env(PICTURE)
