// Running sums: Ss and Qs of each lag on a single-port 256x48 macro
module ste_sram_sums (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stress,
  input  logic        read,
  input  logic [7:0]  read_addr,
  input  logic        write,
  input  logic [7:0]  write_addr,
  input  logic [47:0] write_data,
  output logic [47:0] read_data
);

  logic        access_read;
  logic        read_q;
  logic        read_clk;
  logic [7:0]  addr;
  logic [47:0] dout;

  // the write wins
  assign access_read = read & ~write;
  assign addr = write ? write_addr : read_addr;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(read | write | stress),
    .A_WEN(write),
    .A_REN(access_read | (stress & ~write)),
    .A_ADDR(addr),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({48{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(48'd0),
    .A_BIST_BM(48'd0)
  );

  // read register beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= access_read;
    end
  end

  ste_clock_gate u_read_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(read_q),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= dout;
    end
  end

endmodule
