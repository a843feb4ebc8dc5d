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
set tree_and_repair_allowance 0.20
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

set pin_edge bottom
set pin_window 600.0
set pin_layers {Metal2 Metal3 Metal4}
set pin_gap 6.0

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
set strap_tm1 {width 2.2 pitch 75.6 offset 13.6}
# The lane array lies under the search tile, where extra TopMetal1 straps
# halve the pitch.
set lane_array_under RM_IHPSG13_2P_256x32_c2_bm_bist

# placement
set place_density 0.60
set report_paths 20
set near_critical 0.5
