// One correlation lane: kernel sample times window tap, summed over a pass
module ste_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_rst_n,
  input  logic        scan_en,
  input  logic        mac_enable,
  input  logic        acc_enable,
  input  logic        first,
  input  logic        last,
  input  logic [7:0]  kernel_sample,
  input  logic [7:0]  tap,
  output logic [21:0] sum
);

  logic        mac_clk;
  logic        hold_clk;
  logic [15:0] product_q;
  logic [21:0] acc_q;
  logic [21:0] acc_next;

  ste_clock_gate u_mac_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(mac_enable | acc_enable),
    .scan_en(scan_en),
    .gated_clk(mac_clk)
  );

  ste_clock_gate u_hold_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(acc_enable & last),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  // product stage, then accumulate; a stale product outside the pass is never summed
  assign acc_next = (first ? 22'd0 : acc_q) + {6'd0, product_q};

  always_ff @(posedge mac_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= '0;
      acc_q <= '0;
    end else begin
      product_q <= kernel_sample * tap;
      acc_q <= acc_next;
    end
  end

  // holding register, read by the normalizer during the next pass
  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else begin
      sum <= acc_next;
    end
  end

endmodule
