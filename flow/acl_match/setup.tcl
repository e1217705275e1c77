set flow_design acl_match
set flow_macros {fakeram7_64x256 fakeram_256x64}

# routing layers
set flow_min_layer M2
set flow_max_layer M6

# floorplan
set core_utilization 0.52
set die_aspect 1.2
# derived from the first placed cell area at the utilization above, fixed at RTL freeze
set die_size {169.452 203.580}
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
# supply pins in the abstract, in pieces of the top's strap pitch
set pdn_pin_piece 10.8

# clock tree
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_cluster_size 20
set clock_cluster_diameter 40
# Each SRAM's clock gate is its leaf and hangs straight on the tree, which is shallow here. The gate
# drives the SRAM pin in 50 ps at the slow corner, 14 ps less than the BUFx8 leaf that it replaced.
set sram_branch_buffer {}
set sram_gate_master ICGx4_ASAP7_75t_SL
# the SRAMs take no tap above level 2, whose load would delay every register past the budget
set sram_top_level 2

# hold spare at the fast corner, at the SRAM inputs from the clock lead alone, elsewhere by repair
set sram_hold_target 10.0
set hold_margin 20.0

# routed ECO: delay cells where hold at the fast corner fell below 10 ps
set eco_hold_margin 10.0
set eco_delay_buffer BUFx2_ASAP7_75t_R
set eco_setup_reserve 60.0
set eco_rounds 4

# global route
set route_adjustment 0.25

# fill cells of every threshold voltage and no decaps, which after routing can break spacing to the wires
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
