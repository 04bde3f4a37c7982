# FLOORPLAN
set slice_count 8
set slice_master prc_slice
set strap_pitch 12.0          ;# M7, for each net
set channel_least 6.0
set channel_most 10.0
set site asap7sc7p5t
set row_height 0.27
set core_margin_x 1.08
set margin_rows 4             ;# below the spine, for the south pins
set spine_rows 110
set gap_rows 4                ;# between the spine and the slices
set north_rows 4              ;# port buffers of the antenna buses
set top_margin_rows 2
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25.0
set tap_halo 0.5

# POWER GRID
set rail_width 0.018
set strap_width 0.544
set strap_first 3.0           ;# east edge of the VDD strap, from each slice's west edge
set v6_cut_pitch 0.078
set slice_blocked_layers {M1 M2 M3 M4 M5 M6}

# PINS
set pin_depth 0.288
set vertical_pin_layer M5

# PLACEMENT
set min_routing_layer M2
set max_routing_layer M7
# The spine is about 18% full. The placer fills each bin up to the target
# where the wires pull, and at 0.55 (release 1.1) the logic sat in a cluster
# whose long horizontal buses overflowed beside the M7 straps, with half of
# the spine's length empty; at 0.30 it spreads over the spine (runs/top_closure.rst).
set density 0.30
# Demand over capacity that the placer swells cells for. The edges beside the
# M7 straps have the fewest tracks, and a target of 1 left them a track short.
set routability_target 0.9
set strap_column_half 1.0     ;# um either side of an M7 strap
set strap_column_density 40   ;# percent, for global placement only
set box_type INCLUSIVE        ;# the placer still keeps other cells out of a box
set box_density 0.5
set box_least_width 6.0
# Reach of the slice port budgets (Port budgets, Geometry)
set leaf_reach_side 40.0
set leaf_reach_below 20.0
set gram_margin 2.0
set gram_reach_below 10.0
# Height of the boxes at the slice pins, right under the slices
set pin_box_height 5.4
set port_buffer BUFx4_ASAP7_75t_R
set scan_hop_reach 10.0       ;# um from a leaf register to the next flop of its chain
set scan_hop_buffer BUFx2_ASAP7_75t_R
set setup_goal -51.0

# SPARE CELLS
set spare_spine_pitch 40.0
set spare_units {engine u_inverse scheduler u_scheduler}

# CLOCK TREE
set clock_port clk
# The platform's clock wire value is that of a thin layer; the tree is routed
# high, so it is estimated on M5.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_ndr root_only
set cts_setup_margin 10
# Flat timing reads hold 4 to 6 ps worse than the views do.
set hold_margin 5

# ROUTING
set clock_layers M4-M7
set route_adjustment {M2-M7 0.10}   ;# what the detailed router fills (runs/top_closure.rst)
# The detailed route took up to 28 ps of hold at SS from the stream input
# registers, whose ports stand far from them. The routed design's hold ECO
# pads every end below this slack. It times on the sign-off's own extraction
# and reads the sign-off's hold on every path between registers, so the
# margin is a reserve for later changes to the routed top, not for the
# extraction.
set eco_hold_margin 10
set route_slew_margin 10      ;# percent, for the growth from global to detailed routes
set route_setup_margin 5
set route_end_iteration 64
set route_congestion_iterations 100
set route_reserve_overflow 4     ;# gcell edges, see the global route
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# CLOCK TRUNK AND LOCAL TREES
# Bands of rows with the fewest M6 tracks taken over each level's span in
# release 3.0's routed top (make trunk-rows, runs/trunk_rows.txt), the
# eighth nodes' band first, then the quarter nodes', then the root's, kept
# 10 um from both since its span covers only their inner branches. Each
# level's buffers stand in the lowest row of its band, the half-way and drop
# buffers in the root's. The kit's M5 and M6 width tables hold no wire twice
# the least width (M6 goes 0.032, 0.16, 0.288 um), so the router writes the
# trunk at the least width and spacing (DRT-9973), as it did the tree
# builder's root rule in release 3.0: the rule stands on the nets but not in
# the metal.
set trunk_rows {root 22.68 half 22.68 quarter 1.08 eighth 2.16}
set trunk_root_tolerance 1.0  ;# um between the clock pin and the root
set trunk_buffer {root BUFx16f_ASAP7_75t_R half BUFx16f_ASAP7_75t_R drop BUFx16f_ASAP7_75t_R
  quarter BUFx16f_ASAP7_75t_R eighth BUFx16f_ASAP7_75t_R riser BUFx12f_ASAP7_75t_R tap BUFx12f_ASAP7_75t_R}
set trunk_ndr clock_trunk
set trunk_ndr_layers {M5:M6 *2}
set trunk_layers M5-M6
# Trunk node of each unit's local tree, and the tree's name where it is not
# the node's. The ingress and the scheduler share a tree from the root node,
# the one node whose loads reach every slice pin alike; from the west quarter
# node their root buffers put the slice pins 5 ps apart. The reset register
# of the top (prc_top's own) has a tree of its own, since at the edge of the
# engine's tree it came 57 ps late.
set local_tree_node [dict create u_bc_root root u_inverse root u_gram_add_l3 root prc_top root:reset \
  u_bc_west quarter_0 u_gram_add_l2_0 quarter_0 u_bc_east quarter_1 u_gram_add_l2_1 quarter_1 \
  u_ingress root:front u_scheduler root:front]
for {set n 0} {$n < 8} {incr n} {
  dict set local_tree_node u_bc_leaf$n tap_$n
  dict set local_tree_node u_gram_reg$n tap_$n
}
for {set n 0} {$n < 4} {incr n} {
  dict set local_tree_node u_gram_add_l1_$n eighth_$n
}
set trunk_length_margin 0.1
set trunk_length_match 2.0     ;# um between the nets of one level
# Delay cells below the local roots, and the delay of one at SS for the
# first round of balancing
set delay_cell BUFx4_ASAP7_75t_R
set delay_cell_estimate 30.0
# Sizes and threshold voltages that the routed balance may give the last
# cell of a chain, each some 3 to 19 ps faster than the delay cell
set delay_cell_variants {BUFx5_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_SL
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_SL}
set trunk_band_height 1.08     ;# um of rows, and of columns, kept around a trunk run
set trunk_band_share 0.7       ;# of the global routing capacity there
