// Erdre-STE shared sizes and field layouts
package ste_pkg;

  // lane array size; the partition is hardened without parameter overrides
  localparam int LANES = 13;

  // search window
  localparam int AXIAL_LAGS = 25;
  localparam int LATERAL_LAGS = 9;
  localparam int LAGS = AXIAL_LAGS * LATERAL_LAGS;
  localparam int PASSES_PER_COLUMN = (AXIAL_LAGS + LANES - 1) / LANES;
  localparam int PASSES = PASSES_PER_COLUMN * LATERAL_LAGS;

  // kernel 8x8, search tile 32 axial by 16 lateral
  localparam int KERNEL_SIZE = 8;
  localparam int TILE_AXIAL = 32;
  localparam int TILE_LATERAL = 16;
  localparam int KERNEL_BEATS = 8;
  localparam int SEARCH_BEATS = 64;

  // grid
  localparam int MAX_COLUMNS = 32;
  localparam int MAX_ROWS = 32;
  localparam int PARTITIONS = 4;

  // field widths
  localparam int AXIAL_W = 12;
  localparam int LATERAL_W = 10;
  localparam int DZ_W = 12;
  localparam int DX_W = 10;
  localparam int QUALITY_W = 10;
  localparam int POINT_W = 10;
  localparam int OFFSET_Z_W = 7;
  localparam int OFFSET_X_W = 5;
  localparam int SESSION_W = 3;
  localparam int FRAME_TAG_W = 2;
  localparam int TAG_W = 2;
  localparam int NCC_W = 16;
  localparam int LANE_SUM_W = 22;
  localparam int WINDOW_SUM_W = 14;
  localparam int WINDOW_SQUARES_W = 22;

  // partition port widths
  localparam int TREQ_W = 30;
  localparam int DISP_W = POINT_W + DZ_W + DX_W + QUALITY_W;
  localparam int CENTER_W = 5 + 5 + OFFSET_Z_W + OFFSET_X_W;

endpackage
