set flow_design acl_match
set flow_macros {fakeram7_64x256 fakeram_256x64}

# routing layers
set flow_min_layer M2
set flow_max_layer M6

# floorplan
set core_utilization 0.52
set die_aspect 1.2
set core_margin 1.08
set macro_halo 1.5
set macro_gap 0.96
set channel_min 16.0
set strip_min 40.0
set tap_distance 20

# placement
set place_density 0.60

# scan
set scan_chains [package_value MATCH_CHAINS]
set scan_chain_limit 225
set scan_first_stage_pattern {*meta*}

# power grid
set pdn_m5_pitch 2.16
set pdn_m6_pitch 4.32
set pdn_m6_width 0.288
