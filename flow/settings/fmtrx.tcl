# FLOORPLAN
set die_aspect 1.6                ;# width over height
set pll_side_fraction 0.2         ;# keep-out side over die height
set west_column_width 740.0       ;# filter bank, loop, control and ring, about 56% full once placed
set channel_width 40.0            ;# between partitions, both ways
set east_strip_width 180.0        ;# symbol merge and its FIFO as one block beside the sym pins
set core_margin 10.08
set partition_master fmtrx_eq
set top_memory_master RM_IHPSG13_1P_64x64_c2_bm_bist
set memory_band 60.0              ;# capture band east of each upright memory's pin edge
set memory_row_lift 60.0          ;# room for the clock mux between the keep-out and the memory row
set memory_halo 8.0
set partition_halo 2.0
set side_pin_layer Metal3
set north_pin_layer Metal4
set pin_pitch 3.36
set pin_size_side {1.2 0.28}
set pin_size_north {0.28 1.2}

# ROUTING
set signal_layers Metal2-TopMetal1

# POWER GRID
set rail_width 0.44
set top1_strap_width 4.0
set top1_strap_pitch 75.6
set top2_strap_width 10.0
set top2_strap_pitch 100.0
set memory_top1_width 4.0

# PLACEMENT
set place_density 0.55
set place_padding 1
set place_regions flow/fmtrx/regions.tcl
set region_density 0.55           ;# sizes the fences outside the west column's shares
# The placement repair put 141 buffers into the central channel's first 160 um (first build of run 64; 47 in
# run 63), and global routing left 98 gcells there over capacity.
set channel_mouth_length 160.0     ;# um of the central channel east of the west column kept free of cells
set mac_south_lanes {0 1 2 3}     ;# MAC lanes in the box east of the keep-out, the rest beside the memory row
set place_repair_timing 1
set stray_distance 1000.0          ;# um from a buffer to its nearest pin, beyond which it goes back
set spare_groups 67               ;# ten cells each, by cells, at least one a fence, and one a spare flop
set spare_flop_cell sg13g2_sdfrbpq_1
set spare_flop_ratio 100          ;# registers of a fence and clock for each spare flop
set spare_flop_min_registers 10   ;# fewer are a synchronizer's, which takes no new state
set spare_flop_units {u_core_ctrl 4} ;# the register fields, where a fix most often adds state
set spare_flop_reset_neighbours 20
set spare_macro_clearance 10.0    ;# um beyond a memory's or partition's edge
set clock_mux_cells {u_clock_mux.u_output.* u_clock_mux.u_scan_bypass.* u_clock_mux.u_plc_buffer.*
                     u_clock_mux.u_tp_buffer.* u_clock_mux.u_scan_buffer.*}
set clock_mux_width 30.0          ;# um, fence of the mux output stage at the west edge
set place_reset_tree flow/fmtrx/reset_tree.tcl
set reset_tree_pin {{g_region_reset[0].u_reset.held$_DFF_PP0_} RESET_B} ;# a load of the core reset
set reset_tree_buffer sg13g2_buf_8
set reset_tree_group 4            ;# pins, two region copies
set reset_tree_inset 20.0         ;# um, hub west of the west column's east edge

# SCAN CHAINS
set stitch_chains 1
set scan_chains 16
set scan_bands 16                 ;# upright bands of the scan order
set scan_not_last {*.meta$*}      ;# synchronizer first stages
# Chains that take the flops of the other clock domains first, by the cell at the root of their clock, behind
# one clk_core flop. The clk_plc and clk_tp synchronizers share a chain, the ring domain has its own.
set scan_chain_heads {
  {u_clock_mux.u_plc_sync_clk.* u_clock_mux.u_tp_sync_clk.*}
  {u_clock_mux.u_ring_clk.*}
}

# CHECKS
set top_signal_layer TopMetal1    ;# specification
set top_supply_layer TopMetal2    ;# specification

# CLOCK TREE
# The flow's estimates and extraction take the technology LEF's via resistances, as sign-off does, so the
# target is set from the limits alone: every sink's late arrival at least 30 ps inside 5.0 ns from the
# source, with the tree's spread of unit means about it. The gated branches come 0.1 to 0.3 ns after their
# unit's mean once routed, so the target lies 0.1 ns lower than for the ungated RTL (run 59: latest sink
# 5.041 ns at 4.35). With the partition's two-root tree and the detector's own multipliers, 4.25 gave a
# latest partition register 5.009 ns and a latest top register 4.985 ns after the source once routed (first
# build of run 63), so the target is 0.03 ns earlier.
set tree_target 4.22              ;# ns from the mux output to every unit's mean sink, mid of early and late, slow corner
# The adc_ and sym_ port registers must lie within 4.6 to 4.9 ns, the late end of the tree's spread, so the
# front and merge units, which hold them, come later than the rest by these extras. The partitions' own
# registers spread 0.25 ns about the view's latency, so the partitions come later too, to keep the flat skew
# between their earliest registers and the port registers inside its limit. With the front at 0.21 ns the
# adc_ port registers came 4.604 ns (run 61) and 4.576 ns (the build with the partition's new trunk sizing)
# after the source once routed, under the window's edge and its margin, and the ECO's one size step on the
# front's root, from buf_8 to buf_4, took the front's latest register to 4.960 and 4.969 ns and the flat
# skew with derates to 0.679 and 0.708 ns (limit 0.7 ns). With 0.05 ns more the ECO's step is from buf_16 to
# buf_8: port registers from 4.616 ns, latest register 4.934 ns, skew 0.649 ns.
# With the target 0.03 ns earlier, the front at 0.26 ns and the partitions at 0.12 ns, the flat skew came
# 0.731 ns with derates (0.451 ns nominal), between a scan lockup latch of the front and the earliest
# partition registers (build of run 63 with the band-switch and bridge mends), so the partitions come
# 0.03 ns later. A front 0.03 ns earlier put the port registers at 4.585 ns before the ECO, whose step on the
# front's root (sg13g2_buf_8 to sg13g2_buf_4) then took them to 4.674 ns and the flat skew with derates to
# 0.702 ns, so the front stays at 0.26 ns.
set tree_unit_extra {front 0.26 merge 0.26 u_eq0 0.15 u_eq1 0.15 u_eq2 0.15 u_eq3 0.15}
set spine_buffer sg13g2_buf_16
set spine_step 400.0              ;# um between spine and trunk buffers
set spine_inset 30.0              ;# um from the west column's east edge to the spine's upright run
set tap_buffer sg13g2_buf_16
# Delay elements for the spine and the tap pads, with their delay at a light load, slow corner.
set tree_delays {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd2_1 0.33 sg13g2_dlygate4sd1_1 0.24 sg13g2_buf_2 0.10}
set tree_tolerance 0.03           ;# ns left on a tap after padding
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set tree_root_buffer sg13g2_buf_16
set tree_cluster_diameter 60
set tree_max_skew 0.1
set tree_port_groups {adc {adc_*} sym {sym_*}}
set port_window {4.6 4.9}         ;# ns, port registers, mid of early and late, slow corner
set port_margin 0.02              ;# ns kept inside the window's lower edge
set late_limit 4.97               ;# ns, every sink's late arrival, 30 ps inside 5.0 ns
set unit_root_sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
# Hold margin of the tree and route stages' repair. With the gated RTL, 0.1 ns put 1,094 hold cells into
# the central channel's mouth and left it 8 gcells over capacity (run 58); 0.05 ns routed, and the ECO
# stage's own margin restores the rest on the extracted wires.
set hold_margin 0.05

# ROUTE
set route_clock_layers Metal5-TopMetal1
# No layer is held back. With 0.2 and 0.1 on Metal2 and Metal3 (and with 0.1 and 0.05), 5 to 8 gcells at the
# channel mouth and beside the last memory's pin edge stayed one track short after repair.
set route_adjustments {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0 TopMetal1 0.0}
set route_partition_diode sg13g2_antennanp
set route_setup_floor -0.375      ;# ns on clk_core at global route, below which detailed routing is not started
set route_repair_setup 1         ;# setup repair on the global routes
set route_setup_margin 0.3        ;# ns, sizing on the global routes lifts every path below it
set route_overflow_allowed 2      ;# gcells over capacity after repair
set filler_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# ECO
set route_cap_margin 5            ;# percent, for the new and rerouted nets, which repair times on estimates
# The port budgets count from the clock's mean arrival, which the flat session takes over the registers of
# both levels, so a port path's hold reads up to 10 ps less there than in the top's own session: with margins
# of 0.03 and 0.035 ns flat hold came to +0.028 and +0.026 ns (a scan_in port path), under release 1.3's
# +0.030 ns.
set eco_hold_margin 0.04
set eco_setup_margin 0.35         ;# ns, kept on the extracted wires, for the release aim of +0.3 ns flat in func_plc at the slow corner
set eco_ring_hold_margin 0.08       ;# ns, on the ring crossings in shift
set eco_cell_limit 200            ;# more cells than a few misses ask for means the repair buffers long nets at large
set eco_setup_cell_limit 500      ;# buffers of the setup repair, most on the MAC lanes' carry chains

# SHIFT
set shift_hold_margin 0.15        ;# ns, for the change from placement estimates to extracted wires
set shift_delay_cell sg13g2_dlygate4sd3_1
set shift_setup_margin 0.3        ;# ns, for the change from placement estimates to extracted wires
set eco_long_net 1800.0           ;# um between the two pins of a net that gets a repeater
set eco_repeater sg13g2_buf_8
