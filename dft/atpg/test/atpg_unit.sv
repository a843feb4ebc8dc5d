// A small unit for the test generator's own test: a skid buffer three bits wide
module atpg_unit (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       in_valid,
  output logic       in_ready,
  input  logic [2:0] in_data,
  output logic       out_valid,
  input  logic       out_ready,
  output logic [2:0] out_data
);

  ste_skid_buffer #(.WIDTH(3)) u_skid (
    .clk(core_clk),
    .rst_n(rst_n),
    .gate_rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data)
  );

endmodule
