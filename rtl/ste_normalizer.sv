// Normalizer: turns the lane sum P and the window sums Ss, Qs of each lag into
// the signed squared NCC r2 (Q2.14) with 16-bit mantissas, one lag every four
// cycles. Lag n of the previous pass is read from the running-sum SRAM in slot
// cycle 4n+2 and issued in cycle I = 4n+4, so every stage has a fixed phase.
// One 16x16 multiplier serves four products a lag, chosen by phase:
// Sk*Ss (I), Ss*Ss (I+1), ma*ma (I+6) and mk*ms (I+7). The mantissa quotient
// comes from two radix-4 dividers that take alternate lags, and r2 is written
// to the map in cycle I+18. The kernel variance is set up in slot cycles 1 to 4
// of the first normalization slot of a point, where the multiplier is free.
module ste_normalizer
  import ste_pkg::*;
#(
  parameter int PART_W = (PASSES_PER_COLUMN > 1) ? $clog2(PASSES_PER_COLUMN) : 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   gate_rst_n,
  input  logic                   scan_en,
  input  logic [5:0]             slot_cycle,
  input  logic                   normalize_run,
  input  logic                   normalize_first,
  input  logic                   normalize_last,
  input  logic [3:0]             normalize_column,
  input  logic [PART_W-1:0]      normalize_part,
  input  logic [LANES-1:0][21:0] lane_sums,
  input  logic [13:0]            kernel_sum,
  input  logic [21:0]            kernel_squares,
  output logic                   sums_read,
  output logic [7:0]             sums_addr,
  input  logic [47:0]            sums_data,
  output logic                   lag_valid,
  output logic [15:0]            lag_r2,
  output logic [7:0]             lag_index,
  output logic [4:0]             lag_axial,
  output logic [3:0]             lag_column,
  output logic                   lag_first,
  output logic                   lag_last
);

  localparam int LANE_W = $clog2(LANES);

  // leading-one helpers
  function automatic logic [3:0] norm_shift(input logic [27:0] x);
    logic [3:0] e;
    e = 4'd0;
    for (int k = 1; k <= 12; k++) begin
      if (x[15+k]) begin
        e = 4'(k);
      end
    end
    return e;
  endfunction

  function automatic logic [5:0] leading_zeros(input logic [31:0] x);
    logic [5:0] z;
    z = 6'd32;
    for (int k = 0; k < 32; k++) begin
      if (x[k]) begin
        z = 6'(31 - k);
      end
    end
    return z;
  endfunction

  logic             norm_clk;
  logic             capture_clk;
  logic             kernel_sums_clk;
  logic             kernel_variance_clk;
  logic             kernel_mantissa_clk;
  logic             cov_clk;
  logic             variance_clk;
  logic             mantissa_clk;
  logic             numerator_clk;
  logic             denominator_clk;
  logic             result_clk;
  logic             busy;
  logic [1:0]       phase;
  logic [3:0]       read_lane;
  logic [4:0]       read_axial;
  logic             capture;
  logic [LANE_W-1:0] capture_index;
  logic [4:0]       last_lane;
  logic             setup;

  // per point
  logic [13:0]      kernel_sum_q;
  logic [21:0]      kernel_squares_q;
  logic [27:0]      kernel_variance_q;
  logic [15:0]      kernel_mantissa_q;
  logic [3:0]       kernel_shift_q;
  logic             kernel_flat_q;
  logic [2:0]       setup_q;

  // issue stage, valid I..I+3
  logic [9:0]       stage_valid_q;
  logic [21:0]      lane_sum_q;
  logic [7:0]       index_q;
  logic [4:0]       axial_q;
  logic [3:0]       column_q;
  logic             first_q;
  logic             last_q;

  // shared multiplier
  logic [15:0]      mul_a;
  logic [15:0]      mul_b;
  logic [31:0]      product_q;
  logic [15:0]      window_sum;
  logic [31:0]      window_squares;

  // covariance and window variance
  logic signed [29:0] cov_q;
  logic [27:0]      cov_abs_q;
  logic             cov_negative_q;
  logic             cov_zero_q;
  logic [27:0]      window_variance_q;
  logic signed [29:0] window_variance_full;
  logic [28:0]      kernel_variance_full;
  logic [3:0]       cov_shift;
  logic [3:0]       window_shift;

  // mantissas, valid I+4..I+7
  logic [15:0]      cov_mantissa_q;
  logic [3:0]       cov_shift_q;
  logic [15:0]      window_mantissa_q;
  logic [3:0]       window_shift_q;
  logic             zero_q;
  logic             negative_q;
  logic [7:0]       index_1q;
  logic [4:0]       axial_1q;
  logic [3:0]       column_1q;
  logic             first_1q;
  logic             last_1q;

  // products normalized, valid I+8 (numerator) and I+9 (denominator)
  logic [5:0]       product_zeros;
  logic [31:0]      product_aligned;
  logic [15:0]      num_mantissa_q;
  logic signed [7:0] num_exponent_q;
  logic [15:0]      den_mantissa_q;
  logic signed [7:0] den_exponent_q;
  logic signed [7:0] partial_exponent_q;
  logic             zero_2q;
  logic             negative_2q;
  logic [7:0]       index_2q;
  logic [4:0]       axial_2q;
  logic [3:0]       column_2q;
  logic             first_2q;
  logic             last_2q;

  // dividers
  logic [1:0]       div_busy_q;
  logic [1:0]       div_done_q;
  logic [1:0][2:0]  div_count_q;
  logic [1:0][15:0] div_rem_q;
  logic [1:0][15:0] div_den_q;
  logic [1:0][14:0] div_quot_q;
  logic signed [1:0][7:0] div_exp_q;
  logic [1:0]       div_zero_q;
  logic [1:0]       div_negative_q;
  logic [1:0][7:0]  div_index_q;
  logic [1:0][4:0]  div_axial_q;
  logic [1:0][3:0]  div_column_q;
  logic [1:0]       div_first_q;
  logic [1:0]       div_last_q;
  logic             div_load;
  logic             div_select;
  logic             quotient_top;

  // result
  logic             result_select;
  logic [14:0]      quotient;
  logic signed [7:0] exponent;
  logic [14:0]      shifted;
  logic [14:0]      ratio;

  assign phase = slot_cycle[1:0];
  assign busy = normalize_run | (|stage_valid_q) | (|div_busy_q) | (|div_done_q) | lag_valid;

  ste_clock_gate u_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(busy),
    .scan_en(scan_en),
    .gated_clk(norm_clk)
  );

  // lags of the pass: lane n is active while h*LANES + n <= 24
  assign last_lane = (int'(normalize_part) * LANES + LANES > AXIAL_LAGS)
                   ? 5'(AXIAL_LAGS - 1 - int'(normalize_part) * LANES)
                   : 5'(LANES - 1);

  assign read_lane = slot_cycle[5:2];
  assign read_axial = 5'(int'(normalize_part) * LANES) + 5'(read_lane);
  assign sums_read = normalize_run & (phase == 2'd2) & ({1'b0, read_lane} <= last_lane);
  assign sums_addr = 8'(int'(normalize_column) * AXIAL_LAGS) + 8'(read_axial);
  assign capture = normalize_run & (phase == 2'd3) & ({1'b0, read_lane} <= last_lane);
  assign capture_index = (read_lane < 4'(LANES)) ? read_lane[LANE_W-1:0] : '0;

  always_ff @(posedge norm_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[8:0], capture};
    end
  end

  ste_clock_gate u_capture_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(capture),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_sum_q <= '0;
      index_q <= '0;
      axial_q <= '0;
      column_q <= '0;
      first_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      lane_sum_q <= lane_sums[capture_index];
      index_q <= sums_addr;
      axial_q <= read_axial;
      column_q <= normalize_column;
      first_q <= normalize_first & (read_lane == 4'd0);
      last_q <= normalize_last & ({1'b0, read_lane} == last_lane);
    end
  end

  // kernel variance, slot cycles 1 to 4 of the point's first normalization slot
  assign setup = normalize_run & normalize_first & (slot_cycle == 6'd1);
  assign kernel_variance_full = {kernel_squares_q, 6'd0} - 29'(product_q[27:0]);

  always_ff @(posedge norm_clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_q <= '0;
    end else begin
      setup_q <= {setup_q[1:0], setup};
    end
  end

  ste_clock_gate u_kernel_sums_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(setup),
    .scan_en(scan_en),
    .gated_clk(kernel_sums_clk)
  );

  always_ff @(posedge kernel_sums_clk or negedge rst_n) begin
    if (!rst_n) begin
      kernel_sum_q <= '0;
      kernel_squares_q <= '0;
    end else begin
      kernel_sum_q <= kernel_sum;
      kernel_squares_q <= kernel_squares;
    end
  end

  ste_clock_gate u_kernel_variance_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(busy & setup_q[1]),
    .scan_en(scan_en),
    .gated_clk(kernel_variance_clk)
  );

  always_ff @(posedge kernel_variance_clk or negedge rst_n) begin
    if (!rst_n) begin
      kernel_variance_q <= '0;
    end else begin
      kernel_variance_q <= kernel_variance_full[27:0];
    end
  end

  ste_clock_gate u_kernel_mantissa_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(busy & setup_q[2]),
    .scan_en(scan_en),
    .gated_clk(kernel_mantissa_clk)
  );

  always_ff @(posedge kernel_mantissa_clk or negedge rst_n) begin
    if (!rst_n) begin
      kernel_mantissa_q <= '0;
      kernel_shift_q <= '0;
      kernel_flat_q <= 1'b0;
    end else begin
      kernel_shift_q <= norm_shift(kernel_variance_q);
      kernel_mantissa_q <= 16'(kernel_variance_q >> norm_shift(kernel_variance_q));
      kernel_flat_q <= (kernel_variance_q == 28'd0);
    end
  end

  // shared multiplier
  assign window_sum = sums_data[47:32];
  assign window_squares = sums_data[31:0];

  always_comb begin
    case (phase)
      2'd0: begin
        mul_a = {2'd0, kernel_sum_q};
        mul_b = window_sum;
      end
      2'd1: begin
        mul_a = window_sum;
        mul_b = window_sum;
      end
      2'd2: begin
        mul_a = setup_q[0] ? {2'd0, kernel_sum_q} : cov_mantissa_q;
        mul_b = setup_q[0] ? {2'd0, kernel_sum_q} : cov_mantissa_q;
      end
      default: begin
        mul_a = kernel_mantissa_q;
        mul_b = window_mantissa_q;
      end
    endcase
  end

  always_ff @(posedge norm_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= '0;
    end else begin
      product_q <= mul_a * mul_b;
    end
  end

  // cov = 64 P - Sk Ss and vs = 64 Qs - Ss^2
  assign window_variance_full = $signed({window_squares[23:0], 6'd0}) - $signed({2'd0, product_q[27:0]});
  assign cov_shift = norm_shift(cov_abs_q);
  assign window_shift = norm_shift(window_variance_q);

  ste_clock_gate u_cov_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(stage_valid_q[1]),
    .scan_en(scan_en),
    .gated_clk(cov_clk)
  );

  always_ff @(posedge cov_clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_q <= '0;
    end else begin
      cov_q <= $signed({2'd0, lane_sum_q, 6'd0}) - $signed({2'd0, product_q[27:0]});
    end
  end

  ste_clock_gate u_variance_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(stage_valid_q[2]),
    .scan_en(scan_en),
    .gated_clk(variance_clk)
  );

  always_ff @(posedge variance_clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_abs_q <= '0;
      cov_negative_q <= 1'b0;
      cov_zero_q <= 1'b0;
      window_variance_q <= '0;
    end else begin
      window_variance_q <= window_variance_full[27:0];
      cov_abs_q <= cov_q[29] ? 28'(-cov_q) : cov_q[27:0];
      cov_negative_q <= cov_q[29];
      cov_zero_q <= (cov_q == 30'sd0);
    end
  end

  ste_clock_gate u_mantissa_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(stage_valid_q[3]),
    .scan_en(scan_en),
    .gated_clk(mantissa_clk)
  );

  always_ff @(posedge mantissa_clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_mantissa_q <= '0;
      cov_shift_q <= '0;
      window_mantissa_q <= '0;
      window_shift_q <= '0;
      zero_q <= 1'b0;
      negative_q <= 1'b0;
      index_1q <= '0;
      axial_1q <= '0;
      column_1q <= '0;
      first_1q <= 1'b0;
      last_1q <= 1'b0;
    end else begin
      cov_mantissa_q <= 16'(cov_abs_q >> cov_shift);
      cov_shift_q <= cov_shift;
      window_mantissa_q <= 16'(window_variance_q >> window_shift);
      window_shift_q <= window_shift;
      zero_q <= cov_zero_q | (window_variance_q == 28'd0) | kernel_flat_q;
      negative_q <= cov_negative_q;
      index_1q <= index_q;
      axial_1q <= axial_q;
      column_1q <= column_q;
      first_1q <= first_q;
      last_1q <= last_q;
    end
  end

  // n = ma^2 and d = mk ms to 16-bit mantissas
  assign product_zeros = leading_zeros(product_q);
  assign product_aligned = product_q << product_zeros;

  ste_clock_gate u_numerator_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(stage_valid_q[7]),
    .scan_en(scan_en),
    .gated_clk(numerator_clk)
  );

  always_ff @(posedge numerator_clk or negedge rst_n) begin
    if (!rst_n) begin
      num_mantissa_q <= '0;
      num_exponent_q <= '0;
      partial_exponent_q <= '0;
      zero_2q <= 1'b0;
      negative_2q <= 1'b0;
      index_2q <= '0;
      axial_2q <= '0;
      column_2q <= '0;
      first_2q <= 1'b0;
      last_2q <= 1'b0;
    end else begin
      num_mantissa_q <= product_aligned[31:16];
      num_exponent_q <= 8'sd16 - $signed({2'd0, product_zeros});
      partial_exponent_q <= $signed({3'd0, cov_shift_q, 1'b0}) - $signed({4'd0, kernel_shift_q}) - $signed({4'd0, window_shift_q});
      zero_2q <= zero_q;
      negative_2q <= negative_q;
      index_2q <= index_1q;
      axial_2q <= axial_1q;
      column_2q <= column_1q;
      first_2q <= first_1q;
      last_2q <= last_1q;
    end
  end

  ste_clock_gate u_denominator_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(stage_valid_q[8]),
    .scan_en(scan_en),
    .gated_clk(denominator_clk)
  );

  always_ff @(posedge denominator_clk or negedge rst_n) begin
    if (!rst_n) begin
      den_mantissa_q <= '0;
      den_exponent_q <= '0;
    end else begin
      den_mantissa_q <= product_aligned[31:16];
      den_exponent_q <= 8'sd16 - $signed({2'd0, product_zeros});
    end
  end

  // X = floor(mn 2^15 / md); bit 0 of X never reaches r2, so 15 bits are kept
  assign div_load = stage_valid_q[9];
  assign div_select = div_busy_q[0];
  assign quotient_top = (num_mantissa_q >= den_mantissa_q);

  for (genvar d = 0; d < 2; d++) begin : g_divider
    logic [16:0] trial_a;
    logic [15:0] rem_a;
    logic [16:0] trial_b;
    logic [15:0] rem_b;
    logic        bit_a;
    logic        bit_b;
    logic        start;
    logic        start_clk;
    logic        step_clk;

    assign trial_a = {div_rem_q[d], 1'b0};
    assign bit_a = (trial_a >= {1'b0, div_den_q[d]});
    assign rem_a = bit_a ? 16'(trial_a - {1'b0, div_den_q[d]}) : trial_a[15:0];
    assign trial_b = {rem_a, 1'b0};
    assign bit_b = (trial_b >= {1'b0, div_den_q[d]});
    assign rem_b = bit_b ? 16'(trial_b - {1'b0, div_den_q[d]}) : trial_b[15:0];
    assign start = div_load & (div_select == 1'(d));

    always_ff @(posedge norm_clk or negedge rst_n) begin
      if (!rst_n) begin
        div_busy_q[d] <= 1'b0;
        div_done_q[d] <= 1'b0;
      end else if (start) begin
        div_busy_q[d] <= 1'b1;
        div_done_q[d] <= 1'b0;
      end else if (div_busy_q[d]) begin
        if (div_count_q[d] == 3'd6) begin
          div_busy_q[d] <= 1'b0;
          div_done_q[d] <= 1'b1;
        end
      end else begin
        div_done_q[d] <= 1'b0;
      end
    end

    // operands and tags of the lag
    ste_clock_gate u_start_gate (
      .clk(clk),
      .rst_n(gate_rst_n),
      .enable(start),
      .scan_en(scan_en),
      .gated_clk(start_clk)
    );

    always_ff @(posedge start_clk or negedge rst_n) begin
      if (!rst_n) begin
        div_den_q[d] <= '0;
        div_exp_q[d] <= '0;
        div_zero_q[d] <= 1'b0;
        div_negative_q[d] <= 1'b0;
        div_index_q[d] <= '0;
        div_axial_q[d] <= '0;
        div_column_q[d] <= '0;
        div_first_q[d] <= 1'b0;
        div_last_q[d] <= 1'b0;
      end else begin
        div_den_q[d] <= den_mantissa_q;
        div_exp_q[d] <= num_exponent_q - den_exponent_q + partial_exponent_q;
        div_zero_q[d] <= zero_2q;
        div_negative_q[d] <= negative_2q;
        div_index_q[d] <= index_2q;
        div_axial_q[d] <= axial_2q;
        div_column_q[d] <= column_2q;
        div_first_q[d] <= first_2q;
        div_last_q[d] <= last_2q;
      end
    end

    // remainder and quotient, two bits a cycle
    ste_clock_gate u_step_gate (
      .clk(clk),
      .rst_n(gate_rst_n),
      .enable(start | div_busy_q[d]),
      .scan_en(scan_en),
      .gated_clk(step_clk)
    );

    always_ff @(posedge step_clk or negedge rst_n) begin
      if (!rst_n) begin
        div_count_q[d] <= '0;
        div_rem_q[d] <= '0;
        div_quot_q[d] <= '0;
      end else if (start) begin
        div_count_q[d] <= '0;
        div_rem_q[d] <= quotient_top ? num_mantissa_q - den_mantissa_q : num_mantissa_q;
        div_quot_q[d] <= {14'd0, quotient_top};
      end else begin
        div_rem_q[d] <= rem_b;
        div_quot_q[d] <= {div_quot_q[d][12:0], bit_a, bit_b};
        div_count_q[d] <= div_count_q[d] + 3'd1;
      end
    end
  end

  // R = 16384 for E >= 1, else min(16384, (X >> 1) >> -E)
  assign result_select = div_done_q[1];
  assign quotient = div_quot_q[result_select];
  assign exponent = div_exp_q[result_select];
  assign shifted = (exponent < -8'sd14) ? 15'd0 : (quotient >> 4'(-exponent));

  always_comb begin
    if (div_zero_q[result_select]) begin
      ratio = 15'd0;
    end else if (exponent > 8'sd0) begin
      ratio = 15'd16384;
    end else if (shifted > 15'd16384) begin
      ratio = 15'd16384;
    end else begin
      ratio = shifted;
    end
  end

  always_ff @(posedge norm_clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_valid <= 1'b0;
    end else begin
      lag_valid <= |div_done_q;
    end
  end

  ste_clock_gate u_result_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(|div_done_q),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_r2 <= '0;
      lag_index <= '0;
      lag_axial <= '0;
      lag_column <= '0;
      lag_first <= 1'b0;
      lag_last <= 1'b0;
    end else begin
      lag_r2 <= div_negative_q[result_select] ? -{1'b0, ratio} : {1'b0, ratio};
      lag_index <= div_index_q[result_select];
      lag_axial <= div_axial_q[result_select];
      lag_column <= div_column_q[result_select];
      lag_first <= div_first_q[result_select];
      lag_last <= div_last_q[result_select];
    end
  end

endmodule
