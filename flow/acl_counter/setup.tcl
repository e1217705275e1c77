set flow_design acl_counter
set flow_macros {fakeregfile_128x64}

# routing layers
set flow_min_layer M2
set flow_max_layer M6

# floorplan
set core_utilization 0.54
set die_aspect 0.5
# derived from the first placed cell area at the utilization above, fixed at RTL freeze
set die_size {220.482 110.430}
set core_margin 1.08
# The register files' 210 signal pins stand 0.144 um apart on one edge; with rows 1.5 um from it the
# router left some 700 shorts and spacing faults at the pins of the busiest banks.
set macro_halo 3.0
set macro_gap 0.96
set bank_gap 14.0
set centre_min 40.0
set pin_edge_keepout 0.1
set port_register_reach 5.0
set middle_min 20.0
set tap_distance 20

# placement
set place_density 0.65

# scan
set scan_chains [package_value COUNTER_CHAINS]
# The 54-entry bank queues bring the chains to about 238 flops, which the plan allows up to 240
set scan_chain_limit 240
set scan_first_stage_pattern {*meta*}

# power grid
set pdn_m5_pitch 2.16
set pdn_m6_pitch 4.32
set pdn_m6_width 0.288
# supply pins in the abstract, in pieces of the top's strap pitch
set pdn_pin_piece 10.8

# Clock tree: with the libraries' own slew aim the 14,000 registers and 448 clock gates took eight
# levels of buffers, about 400 ps at the slow corner. Leaves of up to 32 sinks at 60 ps of slew
# (some 40 ps at the typical corner) take two levels less. LVT buffers bring the insertion under
# 300 ps at the slow corner.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_cluster_size 32
set clock_cluster_diameter 50
set clock_max_slew 60
# Register files: the clock gate of each port is its leaf, on a branch to each end from the port with
# a buffer there and one at the centre of the end's gates. The branches are about 200 um of wire,
# whose delay does not shrink at the fast corner as the cells' does, so they are built of SLVT cells
# to keep the lead there. The gate drives one pin in 47 ps at the slow corner; the larger ones have
# three times its clock pin capacitance, which 16 gates at each end would load the branch with.
set sram_gate_master ICGx5_ASAP7_75t_SL
set sram_branch_buffer BUFx16f_ASAP7_75t_SL
set sram_branch_reach 150.0
# flip registers: a leaf of their own a stage
set port_leaf_buffer BUFx8_ASAP7_75t_L

# hold spare at the fast corner, by repair; the register files keep it from their clock lead
set hold_margin 10.0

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
