# Erdre-STE partition settings, by stage of the flow

set design ste_partition

set macros {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
}

# floorplan
# The two north SRAMs and their keep-outs take 1,379.31 um, rounded up to
# whole sites with room to snap the macros.
set core_width 1390.08
set core_margin {4.80 3.78}
set utilization 0.52
# The routed partition grew 9% over the synthesized and scan-swapped cells
# (496,436 um2 against 456,187), so the allowance is that measured growth
# and the routed design lands on the planned utilization.
set tree_and_repair_allowance 0.09
# The outline is fixed: the height that 52% gave release 1.x's cells.
set sized_core_height 1028.16
set macro_halo 20.0

# Macros on one edge are packed from the named end in the order given.
# R0 faces the pins down, MX faces them up.
set macro_places {
  {RM_IHPSG13_1P_256x48_c2_bm_bist north west R0}
  {RM_IHPSG13_2P_256x32_c2_bm_bist north east R0}
  {RM_IHPSG13_1P_256x32_c2_bm_bist south west MX}
  {RM_IHPSG13_1P_256x16_c2_bm_bist south west MX}
}

set track_pitch {0.48 0.42}

# The pins keep release 1.x's places, read from its abstract. The window,
# layers and groups below are what the layout check holds them to.
set pin_reference flow/pins/ste_partition.lef
set pin_window 600.0
set pin_layers {Metal2 Metal3 Metal4}

# interfaces from west to east
set pin_groups {
  scan          {scan_en test_mode scan_in* scan_out*}
  frame         {frame_start frame_done}
  tiles         {tile_*}
  requests      {treq_*}
  clock         {core_clk rst_n}
  centers       {center_*}
  results       {disp_*}
}

# Metal1 is left to the cells' pins and the rails.
set signal_layers {Metal2 Metal5}

# scan
set scan_chains 4
set scan_band_rows 8
set scan_flops {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
# A chain must not end on a synchronizer's first stage, so these stay plain.
set scan_exclude {*u_reset_sync*.stage1_q*}

# power grid
set rail_width 0.44
# Metal5 straps over the SRAMs come closer than the shortest of their Metal4
# supply pins (47 um), so that each pin is crossed.
set strap_m5 {width 2.2 pitch 37.8 offset 8.0}
# The TopMetal1 straps carry the chip's current north and south across the
# partition to the spine, which neither level's own IR run sees. At 2.2 um
# the flat solve of both grids read 2.03% on VSS, so they are twice as wide.
set strap_tm1 {width 4.4 pitch 75.6 offset 13.6}
# The lane array lies under the search tile, where extra TopMetal1 straps
# halve the pitch.
set lane_array_under RM_IHPSG13_2P_256x32_c2_bm_bist

# placement
# With the self-test at 0.60, one Metal2 edge in the middle of the west half
# overflowed by a track at global route, whatever the layer's share. With the
# SRAMs' observe points the same spot overflowed by a track at 0.58, and with
# their trees regrouped one vertical edge at the west edge (x = 202 um)
# overflowed by a track at 0.57 after repair.
set place_density 0.56
set report_paths 20
set near_critical 0.5
# Placement and repair take each layer's resistance and capacitance from
# the partition's own extraction, since the platform's resistance is 1.4 to
# 5.8 times it (see the top's settings).
set layer_rc flow/ste_partition_layer_rc.tcl

# clock tree
# Liberty's fanout limit of 8 binds the tree's leaves too. Clusters of up
# to 100 um put about 6 registers on a leaf instead of 3. On release 2.0's
# placement the tree then had 923 buffers instead of 1,638 and 0.21 ns of
# skew instead of 0.28, and the lane array's leaf buffers stayed spread
# (at most 5 in a 50 um square). With the self-test's sinks, 100 um gave
# 1,030 buffers and the workload 142.22 mW; 130 um gives 953, still at most 5
# leaf drivers of the lanes in a 50 um square, and 140.14 mW.
set cts_cluster_size 8
set cts_cluster_diameter 130
# The bound takes in what routing may add. At 0.15 ns the tree came out with
# 201 ps of skew, at 0.10 ns with 113 ps for 0.3% more cell area.
set cts_max_skew 0.10
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# The leaf drivers of these groups are counted by 50 um square after the
# tree, to show that they stay spread along their registers.
set cts_spread_groups {lanes u_lanes.* sums u_running_sum.*}
set cts_spread_bin 50

# timing repair after the tree
# The SRAMs ask the longest hold of any endpoint and get their own margin
# on top of the SDC's 0.05 ns. The hold margin covers what detailed routing
# takes from 99% of the endpoints (0.032 ns, measured by the route stage).
set setup_margin 0.10
set hold_uncertainty 0.05
set hold_margin 0.04
set sram_hold_margin 0.10

# global route
# Capacity held back for the detailed router by layer. A crowded Metal2
# slows detailed routing most, so it keeps the largest share.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_setup_margin 0.05
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# finish
# Decap cells break rule M1.b next to some cells, so the rows get plain
# fill cells only.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# spare cells
# Each cluster is one row of cells for metal-only changes. Every input but
# a flop's clock is held low by a tie cell, and no output is connected.
set spare_cluster {
  sg13g2_inv_2 3
  sg13g2_inv_4 1
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_mux2_1 1
  sg13g2_buf_2 1
  sg13g2_buf_4 1
  sg13g2_dfrbpq_1 1
}
set spare_tie {sg13g2_tielo L_LO}
set spare_tie_fanout 8
# Unit, its cells by instance name and its clusters, about 1% of the
# routed partition's cells in all. The lanes' clusters are spread along them.
set spare_units {
  control     u_control.*     3
  loader      u_loader.*      3
  lanes       u_lanes.*       8
  normalizer  u_normalizer.*  4
  peak_finder u_peak.*        3
}
