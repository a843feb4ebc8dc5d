# Erdre-STE top settings, by stage of the flow

set design ste_top

set macros {
  RM_IHPSG13_1P_512x64_c2_bm_bist
}

# synthesis
# The partitions are hardened apart and placed as blocks.
set black_boxes {ste_partition}
set blocks {ste_partition}

# floorplan
# Four partitions two by two about the spine, with a 60 um channel between
# west and east and a 30 um margin, on whole sites and rows: the margin is
# 63 sites (30.24 um) and 8 rows, the channel 125 sites, the spine 106 rows
# (400.68 um).
set core_margin {30.24 30.24}
set channel_width 60.00
set spine_rows 106

# Instance, quadrant and orientation. Each places its pin window beside the
# channel and on the spine.
set block_places {
  {u_partition_0 north west R0}
  {u_partition_1 north east MY}
  {u_partition_2 south west MX}
  {u_partition_3 south east R180}
}
# The spine's outer rows stay empty, so that its rails keep clear of the
# partitions and the pin windows have room for their wires.
set spine_clearance_rows 1

# The track stores lie along the spine's north edge at its ends, pins down
# toward the spine's logic.
set macro_halo 20.0
set store_places {
  {u_track_store.u_store_a.u_macro west R0}
  {u_track_store.u_store_b.u_macro east R0}
}

# The rows under each channel's mouth, 5 rows deep and as wide as the
# ports' stretch on the die's edge, are left to the wires that fan out of the
# channel. At 120 um the global route overflowed beside the mouth, where
# these wires meet those of the nearest partition pins. With the gated RTL
# the first global route overflowed 19 gcell edges from 80 to 160 um east of
# the south channel's axis, just beyond a 300 um mouth, so it is 400 um.
set channel_mouth {400.0 5}

# Regions found by instance name, sized for their scan flops at the given
# density. The I/Q bus runs along the spine's south edge, each stage at its
# own end, and each store's read register lies under its pin edge.
set place_regions {
  {stage1 u_iq_passthrough.stage1_q* west}
  {stage2 u_iq_passthrough.stage2_q* east}
  {store_a_read u_track_store.u_store_a.read_data_q* u_track_store.u_store_a.u_macro}
  {store_b_read u_track_store.u_store_b.read_data_q* u_track_store.u_store_b.u_macro}
}
set iq_region_rows 20
set region_density 0.5

set track_pitch {0.48 0.42}

# The pins keep release 1.x's places, read from its abstract. The
# stretches below are what the layout check holds them to.
set pin_reference flow/pins/ste_top.lef
# Edge, ports, and the stretch of the edge in um about the channel's axis
# (north and south) or above the spine's south edge (west and east).
set pin_places {
  {top {core_clk rst_n req_* s_axis_* m_axis_*} -150 150}
  {bottom {scan_en test_mode scan_in* scan_out*} -150 150}
  {left {iq_clk iq_rst_n iq_in_data*} 8 152}
  {right {iq_out_data*} 8 152}
}

# Metal1 is left to the cells' pins and the rails, and TopMetal2 to the grid.
set signal_layers {Metal2 TopMetal1}

# scan
# Chains 16 to 18 hold the core_clk flops and chain 19 the iq_clk flops,
# each ordered along vertical bands from west to east.
set scan_chain_ports {core_clk {16 17 18} iq_clk {19}}
set scan_band_axis x
set scan_band_width 40.0
set scan_flops {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_exclude {*reset_sync.stage1_q* *u_mbist_start_sync.stage1_q*}

# power grid
set rail_width 0.44
set strap_m5 {width 2.2 pitch 37.8 offset 8.0}
# The spine's Metal5 is centred between a rail of each net, 0.57 um clear of both.
set strap_m5_spine {width 2.2 pitch 37.8 offset 9.45}
set strap_tm1 {width 2.2 pitch 75.6 offset 13.6}
set strap_tm2 {width 10.0 pitch 60.0 offset 10.0}
set channel_tm1 {width 2.2 spacing 35.6}
# Supply taps on the north and south edges, at the specification's x of
# 480, 1,450 and 2,420 um on a 2,900 um die, scaled to this die's width.
set tap_fractions {0.16552 0.5 0.83448}
set tap_size 10.0

# placement
# With its registers gated the top's cells take 206,000 um2 instead of
# 250,000. At 0.60 they packed the regularizer's corner into one overflowing
# gcell edge after repair. At 0.50 they spread onto the rows along the
# TopMetal1 strap west of the south channel, whose vias leave fewer
# horizontal tracks, and overflowed there. At 0.55 the top routed clean
# until the SRAMs' observe trees were regrouped, after which one vertical
# edge beside the south channel (x = 1,433 um) overflowed by a track. At
# 0.54 it routes clean, and the hold loss from global to detailed route
# stays inside the margin at 99% of the endpoints.
set place_density 0.54
set report_paths 20
set near_critical 0.5
# The platform's wire resistance is 1.4 (Metal4, Metal5) to 5.8 (Metal2)
# times what the extraction gives. An unbroken port wire across a channel
# then read 0.322 ns at global route and 0.044 ns routed (s_axis_tdata[20],
# fast corner), and hold repair left too little on such paths. Placement and
# repair take the layers' resistance from the extraction instead.
set layer_rc flow/ste_top_layer_rc.tcl

# clock tree
# core_clk reaches the top's registers, the track stores and the four
# partitions' clock pins, whose models carry the partitions' own insertion
# delay. iq_clk runs along the spine's south edge from the west stage to the
# east one. Clusters of up to 100 um fill the leaves, as in the partition.
set cts_cluster_size 8
set cts_cluster_diameter 100
# Most of the top's spread lies inside the partitions, between their
# minimum and maximum clock paths. A bound of 0.10 ns cut the tree's own
# skew from 96 to 80 ps, left that spread as it was and cost 0.13 ns of setup.
set cts_max_skew 0.15
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_spread_groups {stage1 u_iq_passthrough.stage1_q* stage2 u_iq_passthrough.stage2_q*}
set cts_spread_bin 50

# timing repair after the tree
# The hold margin covers what detailed routing takes from 99% of the
# endpoints (0.096 ns, measured by the route stage), which also covers the
# 10 ps by which the sign-off once read a reset removal below the flow.
set setup_margin 0.10
set hold_uncertainty 0.05
set hold_margin 0.10
set sram_hold_margin 0.10

# The flow leaves scan_en free, and it then reaches the iq_clk flops as a
# crossing that only the shift mode times, with both clocks at 40 ns.
set flow_constraints {
  set_false_path -from [get_ports scan_en] -to [get_clocks iq_clk]
}

# scan_en changes only in shift, where the sign-off times it at 40 ns, so
# placement and repair give its setup five core_clk periods and keep its
# hold check at the launch edge. Timed at 8.0 ns with the envelope stream's
# 4.2 ns budget, it drew chains of large buffers into the spine and held
# repair on itself while the regularizer's products stayed short. The
# hand-off views leave this out.
set repair_constraints {
  set_multicycle_path -setup 5 -from [get_ports scan_en]
  set_multicycle_path -hold 4 -from [get_ports scan_en]
}

# global route
# A share of every layer is held back. The north channel's 60 um carry the
# 172 north ports, and its mouth is the first place to overflow as the share
# grows. The gated top overflowed by exactly one horizontal track on nine
# gcell edges of 20 to 25 tracks west of the south mouth, so the horizontal
# layers hold back 0.10, about one track more on each such edge.
set route_adjustments {Metal2 0.15 Metal3 0.10 Metal4 0.15 Metal5 0.10 TopMetal1 0.15}
set route_setup_margin 0.05
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# spare cells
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
set spare_units {
  parser          u_parser.*                      3
  request_arbiter u_request_arbiter.*             2
  regularizer     u_regularizer.*                 3
  output_fifo     u_output_fifo.*                 2
  store_a         u_track_store.u_store_a.*       1
  store_b         u_track_store.u_store_b.*       1
  iq_stage1       u_iq_passthrough.stage1_q*      1
  iq_stage2       u_iq_passthrough.stage2_q*      1
}
