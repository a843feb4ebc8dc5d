// Two-entry skid buffer: the receiver's ready comes straight from a flop
module ste_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             gate_rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid_q;
  logic [WIDTH-1:0] main_data_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_data_q;
  logic             ready_q;
  logic             take;
  logic             drain;
  logic             skid_valid_next;
  logic             main_load;
  logic             skid_load;
  logic             main_clk;
  logic             skid_clk;

  // ready stays low in reset, so nothing is taken before the logic runs
  assign in_ready = ready_q;
  assign take = in_valid & ready_q;
  assign drain = ~main_valid_q | out_ready;
  assign skid_valid_next = ~drain & (skid_valid_q | take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~skid_valid_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (drain) begin
      if (skid_valid_q) begin
        main_valid_q <= 1'b1;
        skid_valid_q <= 1'b0;
      end else begin
        main_valid_q <= take;
      end
    end else if (take) begin
      skid_valid_q <= 1'b1;
    end
  end

  // data registers
  assign main_load = drain & (skid_valid_q | take);
  assign skid_load = ~drain & take;

  ste_clock_gate u_main_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(main_load),
    .scan_en(scan_en),
    .gated_clk(main_clk)
  );

  ste_clock_gate u_skid_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(skid_load),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge main_clk or negedge rst_n) begin
    if (!rst_n) begin
      main_data_q <= '0;
    end else begin
      main_data_q <= skid_valid_q ? skid_data_q : in_data;
    end
  end

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data_q <= '0;
    end else begin
      skid_data_q <= in_data;
    end
  end

  assign out_valid = main_valid_q;
  assign out_data = main_data_q;

endmodule
