// Peak finder: keeps the greatest r2 of a point as the map fills (lowest L on
// ties), then reads the four neighbours of the peak from the map, interpolates
// the axial and then the lateral axis with one shared restoring divider, and
// hands the raw displacement to the output register. The reads come right
// after the point's last write, well before the next point's first write.
module ste_peak_finder
  import ste_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  gate_rst_n,
  // the partition's reset port, read only by the assertions
  input  logic                  reset_port_n,
  input  logic                  scan_en,
  input  logic                  lag_valid,
  input  logic [15:0]           lag_r2,
  input  logic [7:0]            lag_index,
  input  logic [4:0]            lag_axial,
  input  logic [3:0]            lag_column,
  input  logic                  lag_first,
  input  logic                  lag_last,
  input  logic [POINT_W-1:0]    info_point,
  input  logic [OFFSET_Z_W-1:0] info_offset_z,
  input  logic [OFFSET_X_W-1:0] info_offset_x,
  input  logic                  map_write,
  output logic                  map_read,
  output logic [7:0]            map_addr,
  input  logic [15:0]           map_data,
  output logic                  disp_valid,
  output logic [DISP_W-1:0]     disp_data,
  input  logic                  disp_ready,
  output logic                  handover
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    SETUP,
    DIVIDE,
    STORE,
    RESULT
  } state_t;

  logic                  peak_clk;
  logic                  track_clk;
  logic                  point_load;
  logic                  point_clk;
  logic [3:0]            neighbour_clk;
  logic                  disp_clk;
  logic                  busy;
  state_t                state_q;
  logic                  greater;

  // running maximum of the point
  logic signed [15:0]    best_q;
  logic [7:0]            best_index_q;
  logic [4:0]            best_axial_q;
  logic [3:0]            best_column_q;
  logic [POINT_W-1:0]    track_point_q;
  logic [OFFSET_Z_W-1:0] track_offset_z_q;
  logic [OFFSET_X_W-1:0] track_offset_x_q;

  // peak under interpolation
  logic signed [15:0]    peak_q;
  logic [7:0]            peak_index_q;
  logic [4:0]            peak_axial_q;
  logic [3:0]            peak_column_q;
  logic [POINT_W-1:0]    point_q;
  logic [OFFSET_Z_W-1:0] offset_z_q;
  logic [OFFSET_X_W-1:0] offset_x_q;

  // neighbour reads: L-1, L+1, L-25, L+25
  logic [2:0]            read_count_q;
  logic [1:0]            read_slot_q1;
  logic [1:0]            read_slot_q2;
  logic                  read_q1;
  logic                  read_q2;
  logic                  neighbour_inside;
  logic                  read_step;
  logic [3:0][15:0]      neighbour_q;

  // interpolation
  logic                  lateral_q;
  logic signed [15:0]    minus;
  logic signed [15:0]    plus;
  logic                  border;
  logic signed [18:0]    curvature;
  logic signed [17:0]    slope;
  logic [2:0]            step_q;
  logic [20:0]           rem_q;
  logic [21:0]           divisor_q;
  logic [5:0]            quot_q;
  logic                  slope_negative_q;
  logic signed [6:0]     frac_z_q;
  logic signed [6:0]     frac_x_q;
  logic                  good_z_q;
  logic                  good_x_q;
  logic signed [6:0]     frac;
  logic                  disp_load;

  // result
  logic signed [13:0]    axial_shift;
  logic signed [10:0]    lateral_shift;
  logic signed [13:0]    dz_full;
  logic signed [10:0]    dx_full;
  logic [DZ_W-1:0]       dz;
  logic [DX_W-1:0]       dx;
  logic [QUALITY_W-1:0]  quality;

  assign busy = lag_valid | (state_q != IDLE);

  ste_clock_gate u_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(busy),
    .scan_en(scan_en),
    .gated_clk(peak_clk)
  );

  // the schedule leaves room for the reads and the hand-over
  // The assertions are held off by the reset port itself, because the
  // synchronized reset is unknown until the first clock edge.
  assert property (@(posedge clk) disable iff (!reset_port_n || !rst_n) lag_valid && lag_last |-> state_q == IDLE)
    else $error("point ends while the peak finder is busy");
  assert property (@(posedge clk) disable iff (!reset_port_n || !rst_n) lag_valid && lag_first |-> state_q != READ)
    else $error("next point writes the map before the neighbours are read");

  // running maximum
  assign greater = lag_first | ($signed(lag_r2) > best_q);

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_q <= '0;
      best_index_q <= '0;
      best_axial_q <= '0;
      best_column_q <= '0;
    end else if (lag_valid && greater) begin
      best_q <= lag_r2;
      best_index_q <= lag_index;
      best_axial_q <= lag_axial;
      best_column_q <= lag_column;
    end
  end

  // point of the first lag
  ste_clock_gate u_track_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(lag_valid & lag_first),
    .scan_en(scan_en),
    .gated_clk(track_clk)
  );

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      track_point_q <= '0;
      track_offset_z_q <= '0;
      track_offset_x_q <= '0;
    end else begin
      track_point_q <= info_point;
      track_offset_z_q <= info_offset_z;
      track_offset_x_q <= info_offset_x;
    end
  end

  // peak and point, taken with the last lag
  assign point_load = lag_valid & lag_last & (state_q == IDLE);

  ste_clock_gate u_point_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(point_load),
    .scan_en(scan_en),
    .gated_clk(point_clk)
  );

  always_ff @(posedge point_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_q <= '0;
      peak_index_q <= '0;
      peak_axial_q <= '0;
      peak_column_q <= '0;
      point_q <= '0;
      offset_z_q <= '0;
      offset_x_q <= '0;
    end else begin
      peak_q <= greater ? lag_r2 : best_q;
      peak_index_q <= greater ? lag_index : best_index_q;
      peak_axial_q <= greater ? lag_axial : best_axial_q;
      peak_column_q <= greater ? lag_column : best_column_q;
      point_q <= lag_first ? info_point : track_point_q;
      offset_z_q <= lag_first ? info_offset_z : track_offset_z_q;
      offset_x_q <= lag_first ? info_offset_x : track_offset_x_q;
    end
  end

  // neighbour reads; a normalizer write in the same cycle wins. A neighbour
  // past the border is not read, as its word may never have been written.
  always_comb begin
    case (read_count_q[1:0])
      2'd0: neighbour_inside = (peak_axial_q != 5'd0);
      2'd1: neighbour_inside = (peak_axial_q != 5'd24);
      2'd2: neighbour_inside = (peak_column_q != 4'd0);
      default: neighbour_inside = (peak_column_q != 4'd8);
    endcase
  end

  assign read_step = (state_q == READ) & ~read_count_q[2] & ~map_write;
  assign map_read = read_step & neighbour_inside;

  always_comb begin
    case (read_count_q[1:0])
      2'd0: map_addr = peak_index_q - 8'd1;
      2'd1: map_addr = peak_index_q + 8'd1;
      2'd2: map_addr = peak_index_q - 8'd25;
      default: map_addr = peak_index_q + 8'd25;
    endcase
  end

  // neighbour words, one gate each
  for (genvar k = 0; k < 4; k++) begin : g_neighbour
    ste_clock_gate u_neighbour_gate (
      .clk(clk),
      .rst_n(gate_rst_n),
      .enable(busy & read_q2 & (read_slot_q2 == 2'(k))),
      .scan_en(scan_en),
      .gated_clk(neighbour_clk[k])
    );

    always_ff @(posedge neighbour_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        neighbour_q[k] <= '0;
      end else begin
        neighbour_q[k] <= map_data;
      end
    end
  end

  // interpolation of one axis: c = 2 rp - rm - rq, f = sign(rq - rm) floor(32 |rq - rm| / c)
  assign minus = lateral_q ? neighbour_q[2] : neighbour_q[0];
  assign plus = lateral_q ? neighbour_q[3] : neighbour_q[1];
  assign border = lateral_q ? ((peak_column_q == 4'd0) | (peak_column_q == 4'd8))
                            : ((peak_axial_q == 5'd0) | (peak_axial_q == 5'd24));
  assign curvature = $signed({{2{peak_q[15]}}, peak_q, 1'b0}) - $signed({{3{minus[15]}}, minus}) - $signed({{3{plus[15]}}, plus});
  assign slope = $signed({{2{plus[15]}}, plus}) - $signed({{2{minus[15]}}, minus});
  assign frac = slope_negative_q ? -7'(quot_q) : 7'(quot_q);
  assign disp_load = (state_q == RESULT) & ~disp_valid;

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      read_count_q <= '0;
      read_q1 <= 1'b0;
      read_q2 <= 1'b0;
      read_slot_q1 <= '0;
      read_slot_q2 <= '0;
      lateral_q <= 1'b0;
      step_q <= '0;
      rem_q <= '0;
      divisor_q <= '0;
      quot_q <= '0;
      slope_negative_q <= 1'b0;
      frac_z_q <= '0;
      frac_x_q <= '0;
      good_z_q <= 1'b0;
      good_x_q <= 1'b0;
    end else begin
      read_q1 <= map_read;
      read_q2 <= read_q1;
      read_slot_q1 <= read_count_q[1:0];
      read_slot_q2 <= read_slot_q1;

      case (state_q)
        IDLE: begin
          if (lag_valid && lag_last) begin
            state_q <= READ;
            read_count_q <= '0;
            lateral_q <= 1'b0;
          end
        end

        READ: begin
          if (read_step) begin
            read_count_q <= read_count_q + 3'd1;
          end
          if (read_count_q[2] && !read_q1 && !read_q2) begin
            state_q <= SETUP;
          end
        end

        SETUP: begin
          slope_negative_q <= slope[17];
          rem_q <= {slope[17] ? 16'(-slope) : 16'(slope), 5'd0};
          divisor_q <= {curvature[16:0], 5'd0};
          quot_q <= '0;
          step_q <= '0;
          if (border || curvature <= 19'sd0) begin
            if (lateral_q) begin
              frac_x_q <= '0;
              good_x_q <= 1'b0;
              state_q <= RESULT;
            end else begin
              frac_z_q <= '0;
              good_z_q <= 1'b0;
              lateral_q <= 1'b1;
            end
          end else begin
            state_q <= DIVIDE;
          end
        end

        DIVIDE: begin
          if ({1'b0, rem_q} >= divisor_q) begin
            rem_q <= 21'({1'b0, rem_q} - divisor_q);
            quot_q <= {quot_q[4:0], 1'b1};
          end else begin
            quot_q <= {quot_q[4:0], 1'b0};
          end
          divisor_q <= divisor_q >> 1;
          step_q <= step_q + 3'd1;
          if (step_q == 3'd5) begin
            state_q <= STORE;
          end
        end

        STORE: begin
          if (lateral_q) begin
            frac_x_q <= frac;
            good_x_q <= 1'b1;
            state_q <= RESULT;
          end else begin
            frac_z_q <= frac;
            good_z_q <= 1'b1;
            lateral_q <= 1'b1;
            state_q <= SETUP;
          end
        end

        RESULT: begin
          if (disp_load) begin
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // raw displacement and quality
  assign axial_shift = $signed({{7{offset_z_q[OFFSET_Z_W-1]}}, offset_z_q}) + $signed({9'd0, peak_axial_q}) - 14'sd12;
  assign lateral_shift = $signed({{6{offset_x_q[OFFSET_X_W-1]}}, offset_x_q}) + $signed({7'd0, peak_column_q}) - 11'sd4;
  assign dz_full = (axial_shift <<< 6) + $signed({{7{frac_z_q[6]}}, frac_z_q});
  assign dx_full = (lateral_shift <<< 6) + $signed({{4{frac_x_q[6]}}, frac_x_q});

  always_comb begin
    if (dz_full > 14'sd2047) begin
      dz = 12'h7ff;
    end else if (dz_full < -14'sd2048) begin
      dz = 12'h800;
    end else begin
      dz = dz_full[11:0];
    end
    if (dx_full > 11'sd511) begin
      dx = 10'h1ff;
    end else if (dx_full < -11'sd512) begin
      dx = 10'h200;
    end else begin
      dx = dx_full[9:0];
    end
    if (peak_q > 16'sd0 && good_z_q && good_x_q) begin
      quality = (peak_q[15:4] > 12'd1023) ? 10'd1023 : peak_q[13:4];
    end else begin
      quality = '0;
    end
  end

  // output register; disp_ready is the top's one-cycle grant
  assign handover = disp_valid & disp_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_valid <= 1'b0;
    end else if (disp_load) begin
      disp_valid <= 1'b1;
    end else if (handover) begin
      disp_valid <= 1'b0;
    end
  end

  ste_clock_gate u_disp_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(disp_load),
    .scan_en(scan_en),
    .gated_clk(disp_clk)
  );

  always_ff @(posedge disp_clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_data <= '0;
    end else begin
      disp_data <= {point_q, dz, dx, quality};
    end
  end

endmodule
