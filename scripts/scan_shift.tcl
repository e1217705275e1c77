set kit_dir $::env(PLATFORM_DIR)
set layout $::env(LAYOUT)
set netlist $::env(NETLIST)

if {![file exists $layout]} {
  puts "FAIL netlist: no layout $layout"
  exit 1
}

# netlist of a layout stage, for the shift simulation and flat timing
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}] {
  read_lef $lef
}
read_def $layout

# taps and fill have no function and no model
file mkdir [file dirname $netlist]
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
puts "netlist: $netlist from $layout"
