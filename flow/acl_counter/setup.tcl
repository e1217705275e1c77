set flow_design acl_counter
set flow_macros {fakeregfile_128x64}

# routing layers
set flow_min_layer M2
set flow_max_layer M6

# floorplan
set core_utilization 0.54
set die_aspect 0.5
set core_margin 1.08
set macro_halo 1.5
set macro_gap 0.96
set bank_gap 14.0
set centre_min 40.0
set middle_min 20.0
set tap_distance 20

# placement
set place_density 0.65

# scan
set scan_chains [package_value COUNTER_CHAINS]
set scan_chain_limit 225
set scan_first_stage_pattern {*meta*}

# power grid
set pdn_m5_pitch 2.16
set pdn_m6_pitch 4.32
set pdn_m6_width 0.288
