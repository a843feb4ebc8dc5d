// Running sums: lane n sums window tap n and its square over the pass, the
// same samples its correlation lane sees, so each lag gets its window sum Ss
// and sum of squares Qs. The kernel sums are taken from the broadcast sample
// in the first pass of a point. The holding registers are written to the
// running-sum SRAM in the odd cycles of the next slot, lane n in cycle 2n+1,
// which leaves the cycles 4n+2 free for the normalizer's reads.
module ste_running_sum
  import ste_pkg::*;
#(
  parameter int PART_W = (PASSES_PER_COLUMN > 1) ? $clog2(PASSES_PER_COLUMN) : 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   gate_rst_n,
  input  logic                   scan_en,
  input  logic [5:0]             slot_cycle,
  input  logic                   compute_run,
  input  logic                   compute_first,
  input  logic [PART_W-1:0]      compute_part,
  input  logic                   normalize_run,
  input  logic [3:0]             normalize_column,
  input  logic [PART_W-1:0]      normalize_part,
  input  logic [7:0]             kernel_sample,
  input  logic [LANES-1:0][7:0]  taps,
  output logic                   sums_write,
  output logic [7:0]             sums_addr,
  output logic [47:0]            sums_data,
  output logic [13:0]            kernel_sum,
  output logic [21:0]            kernel_squares
);

  localparam int LANE_W = $clog2(LANES);

  logic                                 first;
  logic                                 last;
  logic [LANES-1:0]                     mac_enable;
  logic [LANES-1:0]                     acc_enable_q;
  logic [LANES-1:0][WINDOW_SUM_W-1:0]   window_sum;
  logic [LANES-1:0][WINDOW_SQUARES_W-1:0] window_squares;
  logic                                 kernel_enable;
  logic                                 kernel_acc_enable_q;
  logic                                 kernel_clk;
  logic [7:0]                           kernel_value_q;
  logic [15:0]                          kernel_square_q;
  logic [4:0]                           write_lane;
  logic [LANE_W-1:0]                    write_index;
  logic [4:0]                           write_axial;

  assign first = (slot_cycle == 6'd1);
  assign last = (slot_cycle == 6'd0);

  // window sums, one unit per lane
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    logic                        mac_clk;
    logic                        hold_clk;
    logic [7:0]                  value_q;
    logic [15:0]                 square_q;
    logic [WINDOW_SUM_W-1:0]     sum_q;
    logic [WINDOW_SQUARES_W-1:0] squares_q;
    logic [WINDOW_SUM_W-1:0]     sum_next;
    logic [WINDOW_SQUARES_W-1:0] squares_next;

    assign mac_enable[n] = compute_run & (int'(compute_part) * LANES + n <= AXIAL_LAGS - 1);

    ste_clock_gate u_mac_gate (
      .clk(clk),
      .rst_n(gate_rst_n),
      .enable(mac_enable[n] | acc_enable_q[n]),
      .scan_en(scan_en),
      .gated_clk(mac_clk)
    );

    ste_clock_gate u_hold_gate (
      .clk(clk),
      .rst_n(gate_rst_n),
      .enable(acc_enable_q[n] & last),
      .scan_en(scan_en),
      .gated_clk(hold_clk)
    );

    assign sum_next = (first ? '0 : sum_q) + WINDOW_SUM_W'(value_q);
    assign squares_next = (first ? '0 : squares_q) + WINDOW_SQUARES_W'(square_q);

    always_ff @(posedge mac_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
        square_q <= '0;
        sum_q <= '0;
        squares_q <= '0;
      end else begin
        value_q <= taps[n];
        square_q <= taps[n] * taps[n];
        sum_q <= sum_next;
        squares_q <= squares_next;
      end
    end

    always_ff @(posedge hold_clk or negedge rst_n) begin
      if (!rst_n) begin
        window_sum[n] <= '0;
        window_squares[n] <= '0;
      end else begin
        window_sum[n] <= sum_next;
        window_squares[n] <= squares_next;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_enable_q <= '0;
      kernel_acc_enable_q <= 1'b0;
    end else begin
      acc_enable_q <= mac_enable;
      kernel_acc_enable_q <= kernel_enable;
    end
  end

  // kernel sums, first pass of a point only; they hold until the next point
  assign kernel_enable = compute_run & compute_first;

  ste_clock_gate u_kernel_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(kernel_enable | kernel_acc_enable_q),
    .scan_en(scan_en),
    .gated_clk(kernel_clk)
  );

  always_ff @(posedge kernel_clk or negedge rst_n) begin
    if (!rst_n) begin
      kernel_value_q <= '0;
      kernel_square_q <= '0;
      kernel_sum <= '0;
      kernel_squares <= '0;
    end else begin
      kernel_value_q <= kernel_sample;
      kernel_square_q <= kernel_sample * kernel_sample;
      kernel_sum <= (first ? '0 : kernel_sum) + 14'(kernel_value_q);
      kernel_squares <= (first ? '0 : kernel_squares) + 22'(kernel_square_q);
    end
  end

  // write-out of the previous pass
  assign write_lane = slot_cycle[5:1];
  assign write_index = (write_lane < 5'(LANES)) ? write_lane[LANE_W-1:0] : '0;
  assign write_axial = 5'(int'(normalize_part) * LANES) + 5'(write_lane);

  assign sums_write = normalize_run & slot_cycle[0] & (write_lane < 5'(LANES)) & (write_axial <= 5'(AXIAL_LAGS - 1));
  assign sums_addr = 8'(int'(normalize_column) * AXIAL_LAGS) + 8'(write_axial);
  assign sums_data = {2'd0, window_sum[write_index], 10'd0, window_squares[write_index]};

endmodule
