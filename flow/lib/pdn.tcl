source [file dirname [info script]]/kit.tcl
source $flow_dir/$::env(LEVEL)/setup.tcl
load_stage

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, block pins on the M6 straps
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn_m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing 0.096 -pitch $pdn_m6_pitch -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.08 0.322}

# M5 straps over every SRAM onto its M4 supply pins
define_pdn_grid -name sram -macro -cells $flow_macros -voltage_domains CORE \
  -halo [lrepeat 4 [expr {$macro_halo / 2.0}]] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn_m5_pitch -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6} -cut_pitch {0.08 0.322}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
