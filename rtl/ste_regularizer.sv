// Regularizer: blends each raw result with its neighbours and sends the next search center.
// Every result already holds an output FIFO entry, reserved when its search request passed the arbiter,
// so disp_ready is granted round robin straight from the disp_valid pins and the loop never waits on the
// output stream. From the grant the result takes six edges to the next center: grant, capture, blend
// products, sum and rounding, center offset, center output register. Each slot of each partition
// keeps a context with the blend neighbour of its point in flight, formed when the point's center is sent
// from the slot's last regularized value and the point's previous-frame value, and the previous-frame
// value of the point after it. That value is prefetched from the previous track store when a center is
// sent, so no memory read lies in the loop. At frame start we read the previous values of
// row 0 of columns 0 to 7 and send their centers, and at frame end we write the status record.
module ste_regularizer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             gate_rst_n,
  input  logic             scan_en,
  // the top's reset port, read only by the assertions
  input  logic             reset_port_n,
  // active settings
  input  logic [5:0]       columns,
  input  logic [5:0]       rows,
  input  logic [9:0]       quality_minimum,
  input  logic             previous_valid,
  // partition results and centers
  input  logic [3:0]       disp_valid,
  output logic [3:0]       disp_ready,
  input  logic [3:0][41:0] disp_data,
  output logic [3:0]       center_valid,
  input  logic [3:0]       center_ready,
  output logic [3:0][21:0] center_data,
  // frame
  input  logic             frame_begin,
  output logic             idle,
  input  logic             status_request,
  input  logic [15:0]      status_frame,
  input  logic [15:0]      status_dropped,
  output logic             status_done,
  input  logic             room,
  input  logic             reserve,
  // track store
  output logic             store_write,
  output logic [9:0]       store_write_point,
  output logic [31:0]      store_write_data,
  output logic             store_read,
  output logic             store_read_keep,
  output logic [8:0]       store_read_word,
  input  logic [63:0]      store_read_data,
  // output FIFO
  output logic             record_valid,
  output logic [43:0]      record_data,
  output logic [10:0]      record_gated
);

  typedef enum logic [1:0] {
    FIRST_READ,
    FIRST_WAIT,
    FIRST_LOAD,
    FIRST_SEND
  } first_t;

  // slot contexts, indexed {partition, column bit 2}
  logic [7:0][11:0] neighbour_z_q;
  logic [7:0][9:0]  neighbour_x_q;
  logic [7:0][11:0] next_z_q;
  logic [7:0][9:0]  next_x_q;
  logic [7:0]       neighbour_load;
  logic [7:0]       next_load;

  // grant
  logic [3:0]  grant_q;
  logic [1:0]  winner_q;
  logic [3:0]  eligible;
  logic [3:0]  grant_d;
  logic [1:0]  winner_d;
  logic        status_take;

  // capture
  logic [3:0][41:0] capture_q;
  logic             capture_valid_q;
  logic [3:0]       capture_select_q;
  logic [41:0]      captured;
  logic [1:0]       captured_partition;
  logic [2:0]       captured_context;
  logic [9:0]       gated_quality;
  logic             alone;
  logic [11:0]      neighbour_z;
  logic [9:0]       neighbour_x;

  // blend products
  logic               product_valid_q;
  logic [9:0]         product_point_q;
  logic [2:0]         product_context_q;
  logic [9:0]         product_quality_q;
  logic signed [11:0] product_neighbour_z_q;
  logic signed [9:0]  product_neighbour_x_q;
  logic signed [21:0] product_raw_z_q;
  logic signed [19:0] product_raw_x_q;
  logic signed [21:0] product_old_z_q;
  logic signed [19:0] product_old_x_q;
  logic [21:0]        blend_z;
  logic [19:0]        blend_x;
  logic               product_clk;

  // sum and rounding
  logic        sum_valid_q;
  logic [9:0]  sum_point_q;
  logic [2:0]  sum_context_q;
  logic [9:0]  sum_quality_q;
  logic [11:0] sum_z_q;
  logic [9:0]  sum_x_q;
  logic        sum_clk;

  // next center
  logic        next_row;
  logic        next_column;
  logic        loop_center;
  logic        first_center;
  logic        center_new;
  logic [2:0]  center_context;
  logic [9:0]  center_point;
  logic        center_with_above;
  logic [11:0] ahead_z;
  logic [9:0]  ahead_x;
  logic [12:0] pair_ahead_z;
  logic [10:0] pair_ahead_x;
  logic [11:0] predict_z;
  logic [9:0]  predict_x;
  logic [12:0] round_z;
  logic [10:0] round_x;

  // center offset
  logic        offset_valid_q;
  logic [2:0]  offset_context_q;
  logic [9:0]  offset_point_q;
  logic [6:0]  offset_z_q;
  logic [4:0]  offset_x_q;
  logic        offset_clk;

  // center output registers
  logic [3:0]       center_valid_q;
  logic [3:0][21:0] center_data_q;
  logic [3:0]       center_load;

  // prefetch
  logic        prefetch;
  logic [9:0]  prefetch_point;
  logic        fetch_valid_q;
  logic [2:0]  fetch_context_q;
  logic        fetch_half_q;
  logic        load_valid_q;
  logic [2:0]  load_context_q;
  logic        load_half_q;
  logic [31:0] load_word;

  // frame-start centers
  logic        first_busy_q;
  first_t      first_q;
  logic [2:0]  first_column_q;
  logic        first_read;
  logic [3:0]  first_columns;

  logic [10:0] record_count_q;
  logic [10:0] gated_count_q;

  // grant: one partition a cycle, round robin. A partition in its handshake cycle still shows the
  // result being taken, so it is passed over for that cycle.
  assign eligible = disp_valid & ~grant_q;

  always_comb begin
    grant_d = '0;
    winner_d = winner_q;
    for (int i = 1; i <= 4; i++) begin
      if (grant_d == 4'd0 && eligible[2'(winner_q + 2'(i))]) begin
        grant_d[2'(winner_q + 2'(i))] = 1'b1;
        winner_d = 2'(winner_q + 2'(i));
      end
    end
  end

  assign status_take = status_request & room & ~reserve & idle & (grant_d == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_q <= '0;
      winner_q <= '0;
    end else begin
      grant_q <= grant_d;
      winner_q <= winner_d;
    end
  end

  // capture register at each partition's pins
  for (genvar k = 0; k < 4; k++) begin : gen_capture
    logic capture_clk;

    ste_clock_gate u_capture_gate (
      .clk(clk),
      .rst_n(gate_rst_n),
      .enable(grant_q[k]),
      .scan_en(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_q[k] <= '0;
      end else begin
        capture_q[k] <= disp_data[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
      capture_select_q <= '0;
    end else begin
      capture_valid_q <= grant_q != 4'd0;
      capture_select_q <= grant_q;
    end
  end

  always_comb begin
    captured = '0;
    for (int k = 0; k < 4; k++) begin
      if (capture_select_q[k]) begin
        captured = captured | capture_q[k];
      end
    end
  end

  assign captured_partition = {capture_select_q[3] | capture_select_q[2], capture_select_q[3] | capture_select_q[1]};
  assign captured_context = {captured_partition, captured[39]};

  // Without a neighbour the raw value stands as it is, or 0 with no weight. The context then holds 0,
  // and we put the raw value in its place, which makes the blend return it.
  assign gated_quality = (captured[9:0] >= quality_minimum) ? captured[9:0] : 10'd0;
  assign alone = ~previous_valid & (captured[36:32] == 5'd0) & (gated_quality != 10'd0);
  assign neighbour_z = alone ? captured[31:20] : neighbour_z_q[captured_context];
  assign neighbour_x = alone ? captured[19:10] : neighbour_x_q[captured_context];

  // blend products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= capture_valid_q;
    end
  end

  ste_clock_gate u_product_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(capture_valid_q),
    .scan_en(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_point_q <= '0;
      product_context_q <= '0;
      product_quality_q <= '0;
      product_neighbour_z_q <= '0;
      product_neighbour_x_q <= '0;
      product_raw_z_q <= '0;
      product_raw_x_q <= '0;
      product_old_z_q <= '0;
      product_old_x_q <= '0;
    end else begin
      product_point_q <= captured[41:32];
      product_context_q <= captured_context;
      product_quality_q <= gated_quality;
      product_neighbour_z_q <= neighbour_z;
      product_neighbour_x_q <= neighbour_x;
      product_raw_z_q <= 22'($signed({1'b0, gated_quality}) * $signed(captured[31:20]));
      product_raw_x_q <= 20'($signed({1'b0, gated_quality}) * $signed(captured[19:10]));
      product_old_z_q <= 22'($signed({1'b0, gated_quality}) * $signed(neighbour_z));
      product_old_x_q <= 20'($signed({1'b0, gated_quality}) * $signed(neighbour_x));
    end
  end

  // qe raw + (1024 - qe) nb + 512, divided by 1024. The blend lies between raw and nb, so the sum fits
  // the product width and its carries past the top bit can be dropped.
  assign blend_z = {product_neighbour_z_q, 10'd512} + product_raw_z_q - product_old_z_q;
  assign blend_x = {product_neighbour_x_q, 10'd512} + product_raw_x_q - product_old_x_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= product_valid_q;
    end
  end

  ste_clock_gate u_sum_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(product_valid_q),
    .scan_en(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_point_q <= '0;
      sum_context_q <= '0;
      sum_quality_q <= '0;
      sum_z_q <= '0;
      sum_x_q <= '0;
    end else begin
      sum_point_q <= product_point_q;
      sum_context_q <= product_context_q;
      sum_quality_q <= product_quality_q;
      sum_z_q <= blend_z[21:10];
      sum_x_q <= blend_x[19:10];
    end
  end

  // next point of the slot: (c, r+1), else (c+8, 0), else none
  assign next_row = {1'b0, sum_point_q[4:0]} + 6'd1 < rows;
  assign next_column = {1'b0, sum_point_q[9:5]} + 6'd8 < columns;
  assign loop_center = sum_valid_q & (next_row | next_column);
  assign first_center = (first_q == FIRST_SEND) & ~sum_valid_q;
  assign center_new = loop_center | first_center;

  always_comb begin
    if (sum_valid_q) begin
      center_context = sum_context_q;
      center_with_above = next_row;
      if (next_row) begin
        center_point = {sum_point_q[9:5], sum_point_q[4:0] + 5'd1};
      end else begin
        center_point = {sum_point_q[9:5] + 5'd8, 5'd0};
      end
    end else begin
      center_context = {first_column_q[1:0], first_column_q[2]};
      center_with_above = 1'b0;
      center_point = {2'd0, first_column_q, 5'd0};
    end
  end

  // prediction and center offset
  assign ahead_z = next_z_q[center_context];
  assign ahead_x = next_x_q[center_context];
  assign pair_ahead_z = {ahead_z[11], ahead_z} + {sum_z_q[11], sum_z_q};
  assign pair_ahead_x = {ahead_x[9], ahead_x} + {sum_x_q[9], sum_x_q};

  // the prediction is the new point's blend neighbour, kept in the context until its result
  always_comb begin
    if (center_with_above && previous_valid) begin
      predict_z = pair_ahead_z[12:1];
      predict_x = pair_ahead_x[10:1];
    end else if (center_with_above) begin
      predict_z = sum_z_q;
      predict_x = sum_x_q;
    end else if (previous_valid) begin
      predict_z = ahead_z;
      predict_x = ahead_x;
    end else begin
      predict_z = '0;
      predict_x = '0;
    end
  end

  assign round_z = {predict_z[11], predict_z} + 13'd32;
  assign round_x = {predict_x[9], predict_x} + 11'd32;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_valid_q <= 1'b0;
    end else begin
      offset_valid_q <= center_new;
    end
  end

  ste_clock_gate u_offset_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(center_new),
    .scan_en(scan_en),
    .gated_clk(offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_context_q <= '0;
      offset_point_q <= '0;
      offset_z_q <= '0;
      offset_x_q <= '0;
    end else begin
      offset_context_q <= center_context;
      offset_point_q <= center_point;
      offset_z_q <= round_z[12:6];
      offset_x_q <= round_x[10:6];
    end
  end

  // center output register at each partition's pins. A partition holds at most one center a slot, and its
  // two-entry receiver always has room, so a new center never meets a full register.
  for (genvar k = 0; k < 4; k++) begin : gen_center
    logic center_clk;

    assign center_load[k] = offset_valid_q & (offset_context_q[2:1] == 2'(k));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        center_valid_q[k] <= 1'b0;
      end else if (center_load[k]) begin
        center_valid_q[k] <= 1'b1;
      end else if (center_ready[k]) begin
        center_valid_q[k] <= 1'b0;
      end
    end

    ste_clock_gate u_center_gate (
      .clk(clk),
      .rst_n(gate_rst_n),
      .enable(center_load[k]),
      .scan_en(scan_en),
      .gated_clk(center_clk)
    );

    always_ff @(posedge center_clk or negedge rst_n) begin
      if (!rst_n) begin
        center_data_q[k] <= '0;
      end else begin
        center_data_q[k] <= {offset_point_q, offset_z_q, offset_x_q};
      end
    end

    assert property (@(posedge clk) disable iff (!reset_port_n || !rst_n)
        center_load[k] |-> !center_valid_q[k] || center_ready[k])
      else $error("center overwritten at partition %0d", k);
  end

  // prefetch the point after the one whose center goes out
  always_comb begin
    prefetch = 1'b0;
    prefetch_point = offset_point_q;
    if (offset_valid_q) begin
      if ({1'b0, offset_point_q[4:0]} + 6'd1 < rows) begin
        prefetch = 1'b1;
        prefetch_point = {offset_point_q[9:5], offset_point_q[4:0] + 5'd1};
      end else if ({1'b0, offset_point_q[9:5]} + 6'd8 < columns) begin
        prefetch = 1'b1;
        prefetch_point = {offset_point_q[9:5] + 5'd8, 5'd0};
      end
    end
  end

  assign first_read = (first_q == FIRST_READ) & first_busy_q & ~prefetch;
  // reads while previous-valid is clear are discarded
  assign store_read = prefetch | first_read;
  assign store_read_keep = store_read & previous_valid;
  assign store_read_word = prefetch ? prefetch_point[9:1] : {2'd0, first_column_q, 4'd0};

  // read, data register, context write: a fixed two cycles after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid_q <= 1'b0;
      fetch_context_q <= '0;
      fetch_half_q <= 1'b0;
      load_valid_q <= 1'b0;
      load_context_q <= '0;
      load_half_q <= 1'b0;
    end else begin
      fetch_valid_q <= store_read_keep;
      fetch_context_q <= prefetch ? offset_context_q : {first_column_q[1:0], first_column_q[2]};
      fetch_half_q <= prefetch & prefetch_point[0];
      load_valid_q <= fetch_valid_q;
      load_context_q <= fetch_context_q;
      load_half_q <= fetch_half_q;
    end
  end

  assign load_word = load_half_q ? store_read_data[63:32] : store_read_data[31:0];

  // slot contexts
  for (genvar c = 0; c < 8; c++) begin : gen_context
    logic neighbour_clk;
    logic next_clk;

    assign neighbour_load[c] = center_new & (center_context == 3'(c));
    assign next_load[c] = load_valid_q & (load_context_q == 3'(c));

    ste_clock_gate u_neighbour_gate (
      .clk(clk),
      .rst_n(gate_rst_n),
      .enable(neighbour_load[c]),
      .scan_en(scan_en),
      .gated_clk(neighbour_clk)
    );

    ste_clock_gate u_next_gate (
      .clk(clk),
      .rst_n(gate_rst_n),
      .enable(next_load[c]),
      .scan_en(scan_en),
      .gated_clk(next_clk)
    );

    always_ff @(posedge neighbour_clk or negedge rst_n) begin
      if (!rst_n) begin
        neighbour_z_q[c] <= '0;
        neighbour_x_q[c] <= '0;
      end else begin
        neighbour_z_q[c] <= predict_z;
        neighbour_x_q[c] <= predict_x;
      end
    end

    always_ff @(posedge next_clk or negedge rst_n) begin
      if (!rst_n) begin
        next_z_q[c] <= '0;
        next_x_q[c] <= '0;
      end else begin
        next_z_q[c] <= load_word[31:20];
        next_x_q[c] <= load_word[19:10];
      end
    end
  end

  // frame-start centers of columns 0 to 7, row 0
  assign first_columns = (columns > 6'd8) ? 4'd8 : columns[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_busy_q <= 1'b0;
      first_q <= FIRST_READ;
      first_column_q <= '0;
    end else if (frame_begin) begin
      first_busy_q <= (columns != 6'd0) && (rows != 6'd0);
      first_q <= FIRST_READ;
      first_column_q <= '0;
    end else if (first_busy_q) begin
      case (first_q)
        FIRST_READ: begin
          if (first_read) begin
            first_q <= FIRST_WAIT;
          end
        end
        FIRST_WAIT: begin
          first_q <= FIRST_LOAD;
        end
        FIRST_LOAD: begin
          first_q <= FIRST_SEND;
        end
        default: begin
          if (first_center) begin
            first_q <= FIRST_READ;
            first_column_q <= first_column_q + 3'd1;
            first_busy_q <= {1'b0, first_column_q} + 4'd1 < first_columns;
          end
        end
      endcase
    end
  end

  // track store write and output record
  assign store_write = sum_valid_q;
  assign store_write_point = sum_point_q;
  assign store_write_data = {sum_z_q, sum_x_q, sum_quality_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_count_q <= '0;
    end else begin
      if (frame_begin) begin
        record_count_q <= '0;
      end else if (sum_valid_q) begin
        record_count_q <= record_count_q + 11'd1;
      end
    end
  end

  // records of the frame whose gated quality is 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gated_count_q <= '0;
    end else begin
      if (frame_begin) begin
        gated_count_q <= '0;
      end else if (sum_valid_q && sum_quality_q == 10'd0) begin
        gated_count_q <= gated_count_q + 11'd1;
      end
    end
  end

  assign record_valid = sum_valid_q | status_take;
  assign record_data = sum_valid_q ? {2'b00, sum_point_q, sum_z_q, sum_x_q, sum_quality_q} : {1'b1, status_frame, status_dropped, record_count_q};

  assign idle = ~first_busy_q & ~frame_begin & (grant_q == 4'd0) & ~capture_valid_q & ~product_valid_q & ~sum_valid_q
                & ~offset_valid_q & ~fetch_valid_q & ~load_valid_q;
  assign record_gated = gated_count_q;
  assign status_done = status_take;
  assign disp_ready = grant_q;
  assign center_valid = center_valid_q;
  assign center_data = center_data_q;

endmodule
