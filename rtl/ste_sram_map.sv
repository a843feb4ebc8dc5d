// Correlation map: r2 of each lag on a single-port 256x16 macro
module ste_sram_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stress,
  input  logic        read,
  input  logic [7:0]  read_addr,
  input  logic        write,
  input  logic [7:0]  write_addr,
  input  logic [15:0] write_data,
  output logic [15:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_clock_enable,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_invert,
  input  logic        bist_alternate,
  input  logic        expect_invert,
  input  logic        expect_alternate,
  output logic        bist_mismatch
);

  logic        access_read;
  logic        read_q;
  logic        read_clk;
  logic [7:0]  addr;
  logic [15:0] dout;
  logic        bist_read;
  logic        bist_read_q;
  logic        bist_clk;
  logic        compare_q;
  logic [15:0] bist_data;
  logic [15:0] expected;

  // the write wins
  assign access_read = read & ~write;
  assign addr = write ? write_addr : read_addr;

  // self-test background, solid or alternating with bit 0 set
  assign bist_read = bist_access & ~bist_write;
  assign bist_data = ({8{2'b01}} & {16{bist_alternate}}) ^ {16{bist_invert}};

  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(read | write | stress),
    .A_WEN(write),
    .A_REN(access_read | (stress & ~write)),
    .A_ADDR(addr),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({16{1'b1}}),
    .A_BIST_CLK(bist_clk),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(bist_access),
    .A_BIST_WEN(bist_write),
    .A_BIST_REN(bist_read),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN(bist_data),
    .A_BIST_BM({16{1'b1}})
  );

  // read register beside the macro, loaded by functional and self-test reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= access_read;
    end
  end

  // The BIST clock pins run only from the start to the end of a test (and in
  // reset and shift), through a gate of their own. It is open whenever
  // BIST_EN can change, so the macro's clock multiplexer always switches
  // between two copies of one clock.
  ste_clock_gate u_bist_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(bist_clock_enable),
    .scan_en(scan_en),
    .gated_clk(bist_clk)
  );

  // self-test reads, two cycles to their comparison
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_read_q <= 1'b0;
      compare_q <= 1'b0;
    end else begin
      bist_read_q <= bist_read;
      compare_q <= bist_read_q;
    end
  end

  ste_clock_gate u_read_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(read_q | bist_read_q),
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

  // self-test compare
  assign expected = ({8{2'b01}} & {16{expect_alternate}}) ^ {16{expect_invert}};
  assign bist_mismatch = compare_q & (read_data != expected);

endmodule
