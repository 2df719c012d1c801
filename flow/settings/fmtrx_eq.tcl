# FLOORPLAN
set utilization 0.52              ;# cells and macros over the core, routed
set later_cell_growth 0.12        ;# repair, tree and hold buffers, measured after the tree
set core_aspect 1.36              ;# width over height, from the top's 2 x 2 arrangement
set core_margin 10.08             ;# die edge to core, a multiple of both track pitches
set memory_master RM_IHPSG13_2P_256x32_c2_bm_bist
set memory_gap 150.0              ;# tap datapath between the two pin edges
set memory_halo 8.0
set memory_side_width 40.0        ;# columns beside the short ends of the memories
set memory_side_density 50.0      ;# percent
set pin_layer Metal4
set pin_pitch 3.36                ;# eight Metal4 tracks
set pin_size {0.28 1.2}

# ROUTING
set signal_layers Metal2-Metal5

# POWER GRID
set rail_width 0.44
set top_strap_width 4.0
set top_strap_pitch 75.6
set memory_strap_width 2.0
set memory_strap_pitch 12.0

# PLACEMENT
set place_density 0.60
set place_padding 1
set spare_groups 20               ;# ten cells each, beside those of the spare flops
set spare_flop_cell sg13g2_sdfrbpq_1
set spare_flop_ratio 100          ;# registers of a fence and clock for each spare flop
set spare_flop_min_registers 10   ;# fewer are a synchronizer's, which takes no new state
set spare_flop_units {}
set spare_flop_reset_neighbours 20
set spare_macro_clearance 10.0    ;# um beyond a memory's edge
set tie_fanout 8                  ;# constant pins to a tie cell, the kit's fanout limit

# SCAN CHAINS
set stitch_chains 1
set scan_chains 4
set scan_bands 16                 ;# upright bands of the scan order
set scan_chain_heads {}           ;# one clock domain
set scan_not_last {*.meta$*}      ;# synchronizer first stages

# CHECKS
set top_signal_layer Metal5       ;# specification
set top_supply_layer TopMetal1    ;# specification
set placed_utilization_margin 4.0 ;# room left for tree, hold and repair buffers
set memory_edge_room 20.0

# CLOCK TREE
set tree_clock clk_core
set tree_gate_cell sg13g2_slgcp_1
set tree_fanout 8                 ;# the kit's fanout limit, which binds clock nets too
set tree_leaf sg13g2_buf_2
set tree_leaf_span 100.0          ;# um
set tree_driver sg13g2_buf_8
set tree_driver_span 300.0        ;# um, leaves of one gate or copy
set tree_gap 160.0                ;# um, a cut between groups
set tree_gate_stand_in sg13g2_buf_2
set tree_trunk {sg13g2_buf_8 sg13g2_buf_16} ;# from the gates up, the last for every further level
# With no span above the gates' level, one trunk buffer gathered branches from across the core, and its
# 0.35 pF net held its registers 0.3 ns after the rest.
set tree_trunk_spans {250.0 600.0} ;# um, the level above the gates and the one above it
set tree_root_buffer sg13g2_buf_16
set tree_roots 2                  ;# buffers beside the pin, each driving part of the top trunk level
set tree_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_balance_tolerance 0.04  ;# ns
set tree_pads {sg13g2_dlygate4sd1_1 0.24 sg13g2_buf_2 0.10} ;# ns each at a light load, slow corner
set hold_margin 0.1

# ROUTE
set route_adjustments {Metal2 0.6 Metal3 0.45 Metal4 0.1 Metal5 0.1}
set filler_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set route_cap_margin 10           ;# percent
set route_port_diode sg13g2_antennanp
set route_clock_layers Metal4-Metal5

# ECO
set eco_hold_margin 0.03
