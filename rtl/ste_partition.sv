// Erdre-STE partition: correlates the points of its own columns and returns
// one raw displacement a point
module ste_partition
  import ste_pkg::*;
(
  input  logic                core_clk,
  input  logic                rst_n,
  output logic                treq_valid,
  input  logic                treq_ready,
  output logic [TREQ_W-1:0]   treq_data,
  input  logic                tile_valid,
  output logic                tile_ready,
  input  logic [63:0]         tile_data,
  input  logic                tile_last,
  input  logic                tile_config,
  input  logic                tile_error,
  output logic                disp_valid,
  input  logic                disp_ready,
  output logic [DISP_W-1:0]   disp_data,
  input  logic                center_valid,
  output logic                center_ready,
  input  logic [CENTER_W-1:0] center_data,
  input  logic                frame_start,
  output logic                frame_done,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out,
  input  logic                mbist_start,
  output logic                mbist_done,
  output logic                mbist_fail
);

  localparam int PART_W = (PASSES_PER_COLUMN > 1) ? $clog2(PASSES_PER_COLUMN) : 1;

  logic                       rst_sync_n;
  logic                       rst_held_n;

  // memory self-test
  logic                       mbist_start_q;
  logic                       mbist_hold;
  logic                       bist_enable;
  logic                       bist_clock_enable;
  logic [3:0]                 bist_access;
  logic                       bist_write;
  logic [7:0]                 bist_address;
  logic                       bist_invert;
  logic                       bist_alternate;
  logic                       bist_swap;
  logic                       expect_invert;
  logic                       expect_alternate;
  logic [3:0]                 bist_mismatch;

  // receivers
  logic                       beat_valid;
  logic                       beat_ready;
  logic [63:0]                beat_data;
  logic                       beat_last;
  logic                       beat_config;
  logic                       beat_error;
  logic                       center_in_valid;
  logic                       center_in_ready;
  logic [CENTER_W-1:0]        center_in_data;

  // configuration and frame
  logic                       config_write;
  logic                       restart;
  logic                       frame_active;
  logic [8:0]                 total_points;
  logic [1:0]                 partition;
  logic [3:0]                 owned_columns;
  logic [5:0]                 rows;
  logic [SESSION_W-1:0]       session;
  logic [FRAME_TAG_W-1:0]     frame_tag;
  logic                       stress;
  logic [AXIAL_W-1:0]         origin_z;
  logic [LATERAL_W-1:0]       origin_x;
  logic [7:0]                 spacing_z;
  logic [7:0]                 spacing_x;

  // resources
  logic [15:0]                kernel_ready;
  logic [1:0]                 half_ready;
  logic [1:0][POINT_W-1:0]    half_point;
  logic [1:0][OFFSET_Z_W-1:0] half_offset_z;
  logic [1:0][OFFSET_X_W-1:0] half_offset_x;
  logic                       release_point;
  logic                       release_half;
  logic [3:0]                 release_kernel_slot;

  // schedule
  logic [5:0]                 slot_cycle;
  logic                       fetch_run;
  logic                       fetch_half;
  logic [3:0]                 fetch_kernel_slot;
  logic [3:0]                 fetch_column;
  logic [PART_W-1:0]          fetch_part;
  logic                       compute_run;
  logic                       compute_first;
  logic [PART_W-1:0]          compute_part;
  logic                       normalize_run;
  logic                       normalize_first;
  logic                       normalize_last;
  logic [3:0]                 normalize_column;
  logic [PART_W-1:0]          normalize_part;
  logic [POINT_W-1:0]         info_point;
  logic [OFFSET_Z_W-1:0]      info_offset_z;
  logic [OFFSET_X_W-1:0]      info_offset_x;

  // memories
  logic                       search_write;
  logic [7:0]                 search_write_addr;
  logic [31:0]                search_write_data;
  logic                       search_read;
  logic [7:0]                 search_read_addr;
  logic [31:0]                search_read_data;
  logic                       kernel_write;
  logic [7:0]                 kernel_write_addr;
  logic [31:0]                kernel_write_data;
  logic                       kernel_read;
  logic [7:0]                 kernel_read_addr;
  logic [31:0]                kernel_read_data;
  logic                       sums_write;
  logic [7:0]                 sums_write_addr;
  logic [47:0]                sums_write_data;
  logic                       sums_read;
  logic [7:0]                 sums_read_addr;
  logic [47:0]                sums_read_data;
  logic                       map_read;
  logic [7:0]                 map_read_addr;
  logic [15:0]                map_read_data;

  // datapath
  logic [7:0]                 kernel_sample;
  logic [LANES-1:0][7:0]      taps;
  logic [LANES-1:0][21:0]     lane_sums;
  logic [13:0]                kernel_sum;
  logic [21:0]                kernel_squares;
  logic                       lag_valid;
  logic [15:0]                lag_r2;
  logic [7:0]                 lag_index;
  logic [4:0]                 lag_axial;
  logic [3:0]                 lag_column;
  logic                       lag_first;
  logic                       lag_last;
  logic                       handover;

  // chains are stitched in the layout
  assign scan_out = '0;

  // the functional logic stays in reset from a self-test start until rst_n
  ste_reset_sync u_reset_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .hold(mbist_hold),
    .rst_sync_n(rst_sync_n),
    .rst_held_n(rst_held_n)
  );

  // The start input flop resets to 1, as does the controller's edge detector, so that a start that is
  // high when the reset ends is not taken as an edge.
  always_ff @(posedge core_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      mbist_start_q <= 1'b1;
    end else begin
      mbist_start_q <= mbist_start;
    end
  end

  ste_mbist #(
    .MEMORIES(4),
    .ADDRESS_W(8),
    .PASSES(4),
    .LATE_MEMORIES(4'b0010)
  ) u_mbist (
    .clk(core_clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .start_level(mbist_start_q),
    .start(),
    .start_previous(),
    .hold(mbist_hold),
    .done(mbist_done),
    .fail(mbist_fail),
    .bist_enable(bist_enable),
    .bist_clock_enable(bist_clock_enable),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_invert(bist_invert),
    .bist_alternate(bist_alternate),
    .bist_swap(bist_swap),
    .expect_invert(expect_invert),
    .expect_alternate(expect_alternate),
    .bist_mismatch(bist_mismatch)
  );

  ste_skid_buffer #(
    .WIDTH(67)
  ) u_tile_skid (
    .clk(core_clk),
    .rst_n(rst_held_n),
    .gate_rst_n(rst_sync_n),
    .scan_en(scan_en),
    .in_valid(tile_valid),
    .in_ready(tile_ready),
    .in_data({tile_error, tile_config, tile_last, tile_data}),
    .out_valid(beat_valid),
    .out_ready(beat_ready),
    .out_data({beat_error, beat_config, beat_last, beat_data})
  );

  ste_skid_buffer #(
    .WIDTH(CENTER_W)
  ) u_center_skid (
    .clk(core_clk),
    .rst_n(rst_held_n),
    .gate_rst_n(rst_sync_n),
    .scan_en(scan_en),
    .in_valid(center_valid),
    .in_ready(center_ready),
    .in_data(center_data),
    .out_valid(center_in_valid),
    .out_ready(center_in_ready),
    .out_data(center_in_data)
  );

  ste_partition_control u_control (
    .clk(core_clk),
    .rst_n(rst_held_n),
    .gate_rst_n(rst_sync_n),
    .scan_en(scan_en),
    .frame_start(frame_start),
    .frame_done(frame_done),
    .tile_pending(beat_valid),
    .config_write(config_write),
    .config_data(beat_data),
    .restart(restart),
    .frame_active(frame_active),
    .total_points(total_points),
    .partition(partition),
    .owned_columns(owned_columns),
    .rows(rows),
    .session(session),
    .frame_tag(frame_tag),
    .stress(stress),
    .origin_z(origin_z),
    .origin_x(origin_x),
    .spacing_z(spacing_z),
    .spacing_x(spacing_x),
    .kernel_ready(kernel_ready),
    .half_ready(half_ready),
    .half_point(half_point),
    .half_offset_z(half_offset_z),
    .half_offset_x(half_offset_x),
    .release_point(release_point),
    .release_half(release_half),
    .release_kernel_slot(release_kernel_slot),
    .handover(handover),
    .slot_cycle(slot_cycle),
    .fetch_run(fetch_run),
    .fetch_half(fetch_half),
    .fetch_kernel_slot(fetch_kernel_slot),
    .fetch_column(fetch_column),
    .fetch_part(fetch_part),
    .compute_run(compute_run),
    .compute_first(compute_first),
    .compute_part(compute_part),
    .normalize_run(normalize_run),
    .normalize_first(normalize_first),
    .normalize_last(normalize_last),
    .normalize_column(normalize_column),
    .normalize_part(normalize_part),
    .info_point(info_point),
    .info_offset_z(info_offset_z),
    .info_offset_x(info_offset_x)
  );

  ste_tile_loader u_loader (
    .clk(core_clk),
    .rst_n(rst_held_n),
    .gate_rst_n(rst_sync_n),
    .reset_port_n(rst_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_config(beat_config),
    .beat_error(beat_error),
    .center_valid(center_in_valid),
    .center_ready(center_in_ready),
    .center_data(center_in_data),
    .config_write(config_write),
    .restart(restart),
    .frame_active(frame_active),
    .total_points(total_points),
    .partition(partition),
    .owned_columns(owned_columns),
    .rows(rows),
    .session(session),
    .frame_tag(frame_tag),
    .origin_z(origin_z),
    .origin_x(origin_x),
    .spacing_z(spacing_z),
    .spacing_x(spacing_x),
    .treq_valid(treq_valid),
    .treq_ready(treq_ready),
    .treq_data(treq_data),
    .search_write(search_write),
    .search_addr(search_write_addr),
    .search_data(search_write_data),
    .kernel_busy(kernel_read),
    .kernel_write(kernel_write),
    .kernel_addr(kernel_write_addr),
    .kernel_data(kernel_write_data),
    .kernel_ready(kernel_ready),
    .half_ready(half_ready),
    .half_point(half_point),
    .half_offset_z(half_offset_z),
    .half_offset_x(half_offset_x),
    .release_point(release_point),
    .release_half(release_half),
    .release_kernel_slot(release_kernel_slot)
  );

  ste_sram_kernel u_kernel_strip (
    .clk(core_clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .stress(stress),
    .read(kernel_read),
    .read_addr(kernel_read_addr),
    .write(kernel_write),
    .write_addr(kernel_write_addr),
    .write_data(kernel_write_data),
    .read_data(kernel_read_data),
    .bist_enable(bist_enable),
    .bist_clock_enable(bist_clock_enable),
    .bist_access(bist_access[0]),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_invert(bist_invert),
    .bist_alternate(bist_alternate),
    .expect_invert(expect_invert),
    .expect_alternate(expect_alternate),
    .bist_mismatch(bist_mismatch[0])
  );

  ste_sram_search u_search_tile (
    .clk(core_clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .stress(stress),
    .write(search_write),
    .write_addr(search_write_addr),
    .write_data(search_write_data),
    .read(search_read),
    .read_addr(search_read_addr),
    .read_data(search_read_data),
    .bist_enable(bist_enable),
    .bist_clock_enable(bist_clock_enable),
    .bist_access(bist_access[1]),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_invert(bist_invert),
    .bist_alternate(bist_alternate),
    .bist_swap(bist_swap),
    .expect_invert(expect_invert),
    .expect_alternate(expect_alternate),
    .bist_mismatch(bist_mismatch[1])
  );

  ste_sample_window u_window (
    .clk(core_clk),
    .rst_n(rst_held_n),
    .gate_rst_n(rst_sync_n),
    .reset_port_n(rst_n),
    .scan_en(scan_en),
    .slot_cycle(slot_cycle),
    .fetch_run(fetch_run),
    .fetch_half(fetch_half),
    .fetch_kernel_slot(fetch_kernel_slot),
    .fetch_column(fetch_column),
    .fetch_part(fetch_part),
    .compute_run(compute_run),
    .search_read(search_read),
    .search_addr(search_read_addr),
    .search_data(search_read_data),
    .kernel_read(kernel_read),
    .kernel_addr(kernel_read_addr),
    .kernel_data(kernel_read_data),
    .kernel_sample(kernel_sample),
    .taps(taps)
  );

  ste_lane_array u_lanes (
    .clk(core_clk),
    .rst_n(rst_held_n),
    .gate_rst_n(rst_sync_n),
    .scan_en(scan_en),
    .slot_cycle(slot_cycle),
    .compute_run(compute_run),
    .compute_part(compute_part),
    .kernel_sample(kernel_sample),
    .taps(taps),
    .sums(lane_sums)
  );

  ste_running_sum u_running_sum (
    .clk(core_clk),
    .rst_n(rst_held_n),
    .gate_rst_n(rst_sync_n),
    .scan_en(scan_en),
    .slot_cycle(slot_cycle),
    .compute_run(compute_run),
    .compute_first(compute_first),
    .compute_part(compute_part),
    .normalize_run(normalize_run),
    .normalize_column(normalize_column),
    .normalize_part(normalize_part),
    .kernel_sample(kernel_sample),
    .taps(taps),
    .sums_write(sums_write),
    .sums_addr(sums_write_addr),
    .sums_data(sums_write_data),
    .kernel_sum(kernel_sum),
    .kernel_squares(kernel_squares)
  );

  ste_sram_sums u_sums (
    .clk(core_clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .stress(stress),
    .read(sums_read),
    .read_addr(sums_read_addr),
    .write(sums_write),
    .write_addr(sums_write_addr),
    .write_data(sums_write_data),
    .read_data(sums_read_data),
    .bist_enable(bist_enable),
    .bist_clock_enable(bist_clock_enable),
    .bist_access(bist_access[2]),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_invert(bist_invert),
    .bist_alternate(bist_alternate),
    .expect_invert(expect_invert),
    .expect_alternate(expect_alternate),
    .bist_mismatch(bist_mismatch[2])
  );

  ste_normalizer u_normalizer (
    .clk(core_clk),
    .rst_n(rst_held_n),
    .gate_rst_n(rst_sync_n),
    .scan_en(scan_en),
    .slot_cycle(slot_cycle),
    .normalize_run(normalize_run),
    .normalize_first(normalize_first),
    .normalize_last(normalize_last),
    .normalize_column(normalize_column),
    .normalize_part(normalize_part),
    .lane_sums(lane_sums),
    .kernel_sum(kernel_sum),
    .kernel_squares(kernel_squares),
    .sums_read(sums_read),
    .sums_addr(sums_read_addr),
    .sums_data(sums_read_data),
    .lag_valid(lag_valid),
    .lag_r2(lag_r2),
    .lag_index(lag_index),
    .lag_axial(lag_axial),
    .lag_column(lag_column),
    .lag_first(lag_first),
    .lag_last(lag_last)
  );

  ste_sram_map u_map (
    .clk(core_clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .stress(stress),
    .read(map_read),
    .read_addr(map_read_addr),
    .write(lag_valid),
    .write_addr(lag_index),
    .write_data(lag_r2),
    .read_data(map_read_data),
    .bist_enable(bist_enable),
    .bist_clock_enable(bist_clock_enable),
    .bist_access(bist_access[3]),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_invert(bist_invert),
    .bist_alternate(bist_alternate),
    .expect_invert(expect_invert),
    .expect_alternate(expect_alternate),
    .bist_mismatch(bist_mismatch[3])
  );

  ste_peak_finder u_peak (
    .clk(core_clk),
    .rst_n(rst_held_n),
    .gate_rst_n(rst_sync_n),
    .reset_port_n(rst_n),
    .scan_en(scan_en),
    .lag_valid(lag_valid),
    .lag_r2(lag_r2),
    .lag_index(lag_index),
    .lag_axial(lag_axial),
    .lag_column(lag_column),
    .lag_first(lag_first),
    .lag_last(lag_last),
    .info_point(info_point),
    .info_offset_z(info_offset_z),
    .info_offset_x(info_offset_x),
    .map_write(lag_valid),
    .map_read(map_read),
    .map_addr(map_read_addr),
    .map_data(map_read_data),
    .disp_valid(disp_valid),
    .disp_data(disp_data),
    .disp_ready(disp_ready),
    .handover(handover)
  );

endmodule
