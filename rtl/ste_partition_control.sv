// Partition control: configuration registers, frame start and done, and the
// pass schedule. A free-running 64-cycle slot timer paces everything. The
// pass of the next slot is chosen in slot cycle 54, when the fetch for it
// starts, so a ready point follows the last pass of the previous one without
// a gap. The pass of a slot is normalized in the following slot.
module ste_partition_control
  import ste_pkg::*;
#(
  parameter int PART_W = (PASSES_PER_COLUMN > 1) ? $clog2(PASSES_PER_COLUMN) : 1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       gate_rst_n,
  input  logic                       scan_en,
  input  logic                       frame_start,
  output logic                       frame_done,
  input  logic                       tile_pending,
  input  logic                       config_write,
  input  logic [63:0]                config_data,
  output logic                       restart,
  output logic                       frame_active,
  output logic [8:0]                 total_points,
  output logic [1:0]                 partition,
  output logic [3:0]                 owned_columns,
  output logic [5:0]                 rows,
  output logic [SESSION_W-1:0]       session,
  output logic [FRAME_TAG_W-1:0]     frame_tag,
  output logic                       stress,
  output logic [AXIAL_W-1:0]         origin_z,
  output logic [LATERAL_W-1:0]       origin_x,
  output logic [7:0]                 spacing_z,
  output logic [7:0]                 spacing_x,
  input  logic [15:0]                kernel_ready,
  input  logic [1:0]                 half_ready,
  input  logic [1:0][POINT_W-1:0]    half_point,
  input  logic [1:0][OFFSET_Z_W-1:0] half_offset_z,
  input  logic [1:0][OFFSET_X_W-1:0] half_offset_x,
  output logic                       release_point,
  output logic                       release_half,
  output logic [3:0]                 release_kernel_slot,
  input  logic                       handover,
  output logic [5:0]                 slot_cycle,
  output logic                       fetch_run,
  output logic                       fetch_half,
  output logic [3:0]                 fetch_kernel_slot,
  output logic [3:0]                 fetch_column,
  output logic [PART_W-1:0]          fetch_part,
  output logic                       compute_run,
  output logic                       compute_first,
  output logic [PART_W-1:0]          compute_part,
  output logic                       normalize_run,
  output logic                       normalize_first,
  output logic                       normalize_last,
  output logic [3:0]                 normalize_column,
  output logic [PART_W-1:0]          normalize_part,
  output logic [POINT_W-1:0]         info_point,
  output logic [OFFSET_Z_W-1:0]      info_offset_z,
  output logic [OFFSET_X_W-1:0]      info_offset_x
);

  logic                  config_clk;
  logic [5:0]            columns_q;
  logic [5:0]            rows_q;
  logic [5:0]            columns;
  logic [5:0]            remaining_columns;
  logic [5:0]            rows_clamped;
  logic [3:0]            owned_next;
  logic                  size_load;
  logic                  size_loaded_q;
  logic                  size_clk;

  logic                  frame_start_q;
  logic                  start_pending_q;
  logic                  empty_frame_q;
  logic [8:0]            run_seq_q;
  logic [8:0]            delivered_q;
  logic [8:0]            in_flight;
  logic                  start_ok;
  logic                  fetch_first;
  logic                  fetch_last;
  logic                  compute_last;
  logic [3:0]            compute_column;
  logic                  next_last;
  logic [POINT_W-1:0]    compute_point_q;
  logic [OFFSET_Z_W-1:0] compute_offset_z_q;
  logic [OFFSET_X_W-1:0] compute_offset_x_q;
  logic                  slot_end;
  logic                  context_clk;
  logic                  point_load;
  logic                  point_clk;

  // configuration beats
  ste_clock_gate u_config_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(config_write),
    .scan_en(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      partition <= '0;
      columns_q <= '0;
      rows_q <= '0;
      session <= '0;
      stress <= 1'b0;
      frame_tag <= '0;
      origin_z <= '0;
      origin_x <= '0;
      spacing_z <= '0;
      spacing_x <= '0;
    end else if (config_data[63:60] == 4'd0) begin
      partition <= config_data[1:0];
      columns_q <= config_data[13:8];
      rows_q <= config_data[21:16];
      session <= config_data[26:24];
      stress <= config_data[28];
      frame_tag <= config_data[31:30];
    end else if (config_data[63:60] == 4'd1) begin
      origin_z <= config_data[11:0];
      origin_x <= config_data[25:16];
      spacing_z <= config_data[39:32];
      spacing_x <= config_data[47:40];
    end
  end

  // columns c = k + 4j below C, and the points of the frame
  assign columns = (columns_q > 6'd32) ? 6'd32 : columns_q;
  assign rows_clamped = (rows_q > 6'd32) ? 6'd32 : rows_q;
  assign remaining_columns = columns - {4'd0, partition} + 6'd3;
  assign owned_next = (columns > {4'd0, partition}) ? remaining_columns[5:2] : 4'd0;

  // frame start waits until the configuration beats ahead of it are taken;
  // the frame sizes are registered in the cycle before the restart
  assign size_load = start_pending_q & ~tile_pending & ~size_loaded_q;
  assign restart = size_loaded_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      size_loaded_q <= 1'b0;
    end else begin
      size_loaded_q <= size_load;
    end
  end

  ste_clock_gate u_size_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(size_load),
    .scan_en(scan_en),
    .gated_clk(size_clk)
  );

  always_ff @(posedge size_clk or negedge rst_n) begin
    if (!rst_n) begin
      owned_columns <= '0;
      rows <= '0;
      total_points <= '0;
    end else begin
      owned_columns <= owned_next;
      rows <= rows_clamped;
      total_points <= 9'(owned_next * rows_clamped);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start_q <= 1'b0;
      start_pending_q <= 1'b0;
      frame_active <= 1'b0;
      empty_frame_q <= 1'b0;
      frame_done <= 1'b0;
      delivered_q <= '0;
    end else begin
      frame_start_q <= frame_start;
      empty_frame_q <= restart & (total_points == 9'd0);
      if (frame_start_q) begin
        start_pending_q <= 1'b1;
      end else if (restart) begin
        start_pending_q <= 1'b0;
      end
      if (restart) begin
        frame_active <= (total_points != 9'd0);
        delivered_q <= '0;
      end else if (handover) begin
        delivered_q <= delivered_q + 9'd1;
        if (delivered_q + 9'd1 == total_points) begin
          frame_active <= 1'b0;
        end
      end
      frame_done <= empty_frame_q | (handover & (delivered_q + 9'd1 == total_points));
    end
  end

  // slot timer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle <= '0;
    end else begin
      slot_cycle <= slot_cycle + 6'd1;
    end
  end

  // next pass, chosen as its fetch starts; at most two points between start and hand-over
  assign in_flight = run_seq_q - delivered_q;
  assign start_ok = frame_active & (run_seq_q < total_points) & kernel_ready[run_seq_q[3:0]]
                  & half_ready[run_seq_q[0]] & (in_flight < 9'd2);
  if (PASSES_PER_COLUMN > 1) begin : g_parts
    assign next_last = (fetch_column == 4'(LATERAL_LAGS - 1)) & (fetch_part == PART_W'(PASSES_PER_COLUMN - 2));
  end else begin : g_single
    assign next_last = (fetch_column == 4'(LATERAL_LAGS - 2));
  end
  assign release_point = (slot_cycle == 6'd54) & fetch_run & fetch_last;
  assign release_half = fetch_half;
  assign release_kernel_slot = fetch_kernel_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_seq_q <= '0;
      fetch_run <= 1'b0;
      fetch_first <= 1'b0;
      fetch_last <= 1'b0;
      fetch_half <= 1'b0;
      fetch_kernel_slot <= '0;
      fetch_column <= '0;
      fetch_part <= '0;
    end else if (restart) begin
      run_seq_q <= '0;
    end else if (slot_cycle == 6'd54) begin
      if (fetch_run && !fetch_last) begin
        fetch_first <= 1'b0;
        fetch_last <= next_last;
        if (fetch_part == PART_W'(PASSES_PER_COLUMN - 1)) begin
          fetch_part <= '0;
          fetch_column <= fetch_column + 4'd1;
        end else begin
          fetch_part <= fetch_part + PART_W'(1);
        end
      end else if (start_ok) begin
        fetch_run <= 1'b1;
        fetch_first <= 1'b1;
        fetch_last <= 1'b0;
        fetch_column <= '0;
        fetch_part <= '0;
        fetch_half <= run_seq_q[0];
        fetch_kernel_slot <= run_seq_q[3:0];
        run_seq_q <= run_seq_q + 9'd1;
      end else begin
        fetch_run <= 1'b0;
      end
    end
  end

  // compute and normalize contexts follow at the slot boundary
  assign slot_end = (slot_cycle == 6'd63);

  ste_clock_gate u_context_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(slot_end),
    .scan_en(scan_en),
    .gated_clk(context_clk)
  );

  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      compute_run <= 1'b0;
      compute_first <= 1'b0;
      compute_last <= 1'b0;
      compute_column <= '0;
      compute_part <= '0;
      normalize_run <= 1'b0;
      normalize_first <= 1'b0;
      normalize_last <= 1'b0;
      normalize_column <= '0;
      normalize_part <= '0;
      info_point <= '0;
      info_offset_z <= '0;
      info_offset_x <= '0;
    end else begin
      compute_run <= fetch_run;
      compute_first <= fetch_first;
      compute_last <= fetch_last;
      compute_column <= fetch_column;
      compute_part <= fetch_part;
      normalize_run <= compute_run;
      normalize_first <= compute_first;
      normalize_last <= compute_last;
      normalize_column <= compute_column;
      normalize_part <= compute_part;
      info_point <= compute_point_q;
      info_offset_z <= compute_offset_z_q;
      info_offset_x <= compute_offset_x_q;
    end
  end

  // point of the first pass
  assign point_load = slot_end & fetch_run & fetch_first;

  ste_clock_gate u_point_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(point_load),
    .scan_en(scan_en),
    .gated_clk(point_clk)
  );

  always_ff @(posedge point_clk or negedge rst_n) begin
    if (!rst_n) begin
      compute_point_q <= '0;
      compute_offset_z_q <= '0;
      compute_offset_x_q <= '0;
    end else begin
      compute_point_q <= half_point[fetch_half];
      compute_offset_z_q <= half_offset_z[fetch_half];
      compute_offset_x_q <= half_offset_x[fetch_half];
    end
  end

endmodule
