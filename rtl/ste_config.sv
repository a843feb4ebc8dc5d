// Configuration registers and frame sequencing.
// Register writes go to shadow copies, which become active when a frame starts. A frame starts when START
// is pending and the engine is idle: the partitions get their configuration beats, then frame_start, and
// the frame ends once every partition has signalled frame_done and the regularizer has drained. The status
// record then goes out and the track stores swap.
module ste_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_rst_n,
  input  logic        scan_en,
  // register writes
  input  logic        write_valid,
  input  logic [15:0] write_address,
  input  logic [31:0] write_data,
  // active settings
  output logic [5:0]  columns,
  output logic [5:0]  rows,
  output logic [11:0] origin_z,
  output logic [9:0]  origin_x,
  output logic [7:0]  spacing_z,
  output logic [7:0]  spacing_x,
  output logic [9:0]  quality_minimum,
  output logic [2:0]  session,
  output logic        stress,
  output logic        previous_valid,
  // frame sequence
  output logic        beats_start,
  input  logic        beats_done,
  output logic [3:0]  frame_start,
  input  logic [3:0]  frame_done,
  output logic        frame_begin,
  input  logic        regularizer_idle,
  output logic        status_request,
  input  logic        status_done,
  output logic [15:0] frame_number,
  output logic        swap
);

  typedef enum logic [1:0] {
    IDLE,
    BEATS,
    RUN,
    STATUS
  } state_t;

  localparam logic [15:0] GRID_ADDRESS = 16'h0000;
  localparam logic [15:0] ORIGIN_ADDRESS = 16'h0001;
  localparam logic [15:0] SPACING_ADDRESS = 16'h0002;
  localparam logic [15:0] QUALITY_ADDRESS = 16'h0003;
  localparam logic [15:0] SESSION_ADDRESS = 16'h0004;
  localparam logic [15:0] MODE_ADDRESS = 16'h0005;
  localparam logic [15:0] START_ADDRESS = 16'h0010;

  state_t      state_q;
  logic        start_pending_q;
  logic        load;
  logic        grid_write;
  logic        origin_write;
  logic        spacing_write;
  logic        quality_write;
  logic        grid_clk;
  logic        origin_clk;
  logic        spacing_clk;
  logic        quality_clk;
  logic        active_clk;
  logic        number_clk;
  logic        frame_end;
  logic        changed;
  logic [3:0]  done_q;
  logic [3:0]  frame_done_q;
  logic [3:0]  frame_start_q;
  logic        beats_start_q;
  logic        frame_begin_q;
  logic        swap_q;
  logic        previous_valid_q;
  logic [15:0] frame_number_q;
  logic        all_done;
  logic [5:0]  shadow_columns;
  logic [5:0]  shadow_rows;

  // shadow copies
  logic [11:0] grid_q;
  logic [21:0] origin_q;
  logic [15:0] spacing_q;
  logic [9:0]  quality_q;
  logic [2:0]  session_q;
  logic        mode_q;

  // active copies
  logic [11:0] active_grid_q;
  logic [21:0] active_origin_q;
  logic [15:0] active_spacing_q;
  logic [9:0]  active_quality_q;
  logic [2:0]  active_session_q;
  logic        active_mode_q;

  assign grid_write = write_valid & (write_address == GRID_ADDRESS);
  assign origin_write = write_valid & (write_address == ORIGIN_ADDRESS);
  assign spacing_write = write_valid & (write_address == SPACING_ADDRESS);
  assign quality_write = write_valid & (write_address == QUALITY_ADDRESS);
  assign load = (state_q == IDLE) & start_pending_q;

  // clock gates
  ste_clock_gate u_grid_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(grid_write),
    .scan_en(scan_en),
    .gated_clk(grid_clk)
  );

  ste_clock_gate u_origin_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(origin_write),
    .scan_en(scan_en),
    .gated_clk(origin_clk)
  );

  ste_clock_gate u_spacing_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(spacing_write),
    .scan_en(scan_en),
    .gated_clk(spacing_clk)
  );

  ste_clock_gate u_quality_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(quality_write),
    .scan_en(scan_en),
    .gated_clk(quality_clk)
  );

  ste_clock_gate u_active_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(active_clk)
  );

  // shadow registers
  always_ff @(posedge grid_clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_q <= '0;
    end else begin
      grid_q <= {write_data[13:8], write_data[5:0]};
    end
  end

  always_ff @(posedge origin_clk or negedge rst_n) begin
    if (!rst_n) begin
      origin_q <= '0;
    end else begin
      origin_q <= {write_data[25:16], write_data[11:0]};
    end
  end

  always_ff @(posedge spacing_clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing_q <= '0;
    end else begin
      spacing_q <= write_data[15:0];
    end
  end

  always_ff @(posedge quality_clk or negedge rst_n) begin
    if (!rst_n) begin
      quality_q <= '0;
    end else begin
      quality_q <= write_data[9:0];
    end
  end

  // too narrow for a clock gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      session_q <= '0;
      mode_q <= 1'b0;
    end else begin
      if (write_valid && write_address == SESSION_ADDRESS) begin
        session_q <= write_data[2:0];
      end
      if (write_valid && write_address == MODE_ADDRESS) begin
        mode_q <= write_data[0];
      end
    end
  end

  // active registers, loaded at frame start
  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_grid_q <= '0;
      active_origin_q <= '0;
      active_spacing_q <= '0;
      active_quality_q <= '0;
      active_session_q <= '0;
      active_mode_q <= 1'b0;
    end else begin
      active_grid_q <= grid_q;
      active_origin_q <= origin_q;
      active_spacing_q <= spacing_q;
      active_quality_q <= quality_q;
      active_session_q <= session_q;
      active_mode_q <= mode_q;
    end
  end

  // START, held while a frame runs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending_q <= 1'b0;
    end else begin
      start_pending_q <= (start_pending_q & ~load) | (write_valid & (write_address == START_ADDRESS));
    end
  end

  // frame sequence
  assign all_done = &done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      beats_start_q <= 1'b0;
      frame_start_q <= '0;
      frame_begin_q <= 1'b0;
      frame_done_q <= '0;
      done_q <= '0;
      swap_q <= 1'b0;
    end else begin
      beats_start_q <= load;
      frame_start_q <= '0;
      frame_begin_q <= 1'b0;
      frame_done_q <= frame_done;
      done_q <= done_q | frame_done_q;
      swap_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (load) begin
            state_q <= BEATS;
          end
        end
        BEATS: begin
          if (beats_done) begin
            state_q <= RUN;
            frame_start_q <= '1;
            frame_begin_q <= 1'b1;
            done_q <= '0;
          end
        end
        RUN: begin
          if (all_done && regularizer_idle && !frame_begin_q) begin
            state_q <= STATUS;
          end
        end
        default: begin
          if (status_done) begin
            state_q <= IDLE;
            swap_q <= 1'b1;
          end
        end
      endcase
    end
  end

  // frame number, counted as the status record goes out
  assign frame_end = (state_q == STATUS) & status_done;

  ste_clock_gate u_number_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(frame_end),
    .scan_en(scan_en),
    .gated_clk(number_clk)
  );

  always_ff @(posedge number_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number_q <= '0;
    end else begin
      frame_number_q <= frame_number_q + 16'd1;
    end
  end

  // previous-valid flag, on the effective grid
  assign changed = (shadow_columns != columns) | (shadow_rows != rows) | (origin_q != active_origin_q)
                   | (spacing_q != active_spacing_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid_q <= 1'b0;
    end else if (load && changed) begin
      previous_valid_q <= 1'b0;
    end else if (swap_q) begin
      previous_valid_q <= 1'b1;
    end
  end

  // values above 32 act as 32
  assign columns = (active_grid_q[5:0] > 6'd32) ? 6'd32 : active_grid_q[5:0];
  assign rows = (active_grid_q[11:6] > 6'd32) ? 6'd32 : active_grid_q[11:6];
  assign shadow_columns = (grid_q[5:0] > 6'd32) ? 6'd32 : grid_q[5:0];
  assign shadow_rows = (grid_q[11:6] > 6'd32) ? 6'd32 : grid_q[11:6];
  assign origin_z = active_origin_q[11:0];
  assign origin_x = active_origin_q[21:12];
  assign spacing_z = active_spacing_q[7:0];
  assign spacing_x = active_spacing_q[15:8];
  assign quality_minimum = active_quality_q;
  assign session = active_session_q;
  assign stress = active_mode_q;
  assign previous_valid = previous_valid_q;
  assign beats_start = beats_start_q;
  assign frame_start = frame_start_q;
  assign frame_begin = frame_begin_q;
  assign status_request = state_q == STATUS;
  assign frame_number = frame_number_q;
  assign swap = swap_q;

endmodule
