set options [dict create -platform /opt/orfs/flow/platforms/asap7 -vt RVT -macros {} -lefs {} -blackbox {} -threads 4]
foreach {name value} $argv {
  dict set options $name $value
}
set top [dict get $options -top]
set out [dict get $options -out]
file mkdir $out

set_thread_count [dict get $options -threads]

# slow corner, first library sets the units (ps, fF)
set platform [dict get $options -platform]
set libs {}
foreach vt [dict get $options -vt] {
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libs $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libs $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty {*}$libs {*}[dict get $options -macros]

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt [dict get $options -vt] {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach lef [dict get $options -lefs] {
  read_lef $lef
}

# cells the layout may not use
# scan insertion swaps DFFHQN to SDFH after the floorplan, so only flops with a scan twin are allowed
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# registers pair by name with the rtl for the sign-off proofs
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The two partial ANDs of the match partition stay units, so that each is placed in its own SRAM
# channel and the read data of one channel never reaches the other. The pattern fits no module of
# the other levels, which gives only a warning.
set_keep_hierarchy {match_partial_and*}

set blackboxes {}
foreach module [dict get $options -blackbox] {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top -ignore_assertions {*}$blackboxes {*}[dict get $options -files]

read_sdc -read_dir /opt/signoff [dict get $options -sdc]

synthesize -stages $out/stages

# one module, the partial ANDs' cells named by their instance path
write_netlist -flat -paths $out/1_synth.v
report_cell_usage > $out/synth_cells.rpt
report_design_area > $out/synth_area.rpt
report_worst_slack -max > $out/synth_slack.rpt
report_worst_slack -min >> $out/synth_slack.rpt
report_tns > $out/synth_tns.rpt
report_checks -path_delay max -path_count 20 -group_path_count 5 > $out/synth_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/synth_drv.rpt
