// Track store macro, 512 x 64 with bit mask, and its read data register
module ste_sram_track (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic        keep,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_clock_enable,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_invert,
  input  logic        bist_alternate,
  input  logic        expect_invert,
  input  logic        expect_alternate,
  output logic        bist_mismatch
);

  logic [63:0] macro_dout;
  logic [63:0] read_data_q;
  logic        keep_q;
  logic        read_clk;
  logic        bist_read;
  logic        bist_read_q;
  logic        bist_clk;
  logic        compare_q;
  logic [63:0] bist_data;
  logic [63:0] expected;

  // self-test background, solid or alternating with bit 0 set
  assign bist_read = bist_access & ~bist_write;
  assign bist_data = ({32{2'b01}} & {64{bist_alternate}}) ^ {64{bist_invert}};

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(read),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM(write_mask),
    .A_BIST_CLK(bist_clk),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(bist_access),
    .A_BIST_WEN(bist_write),
    .A_BIST_REN(bist_read),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN(bist_data),
    .A_BIST_BM({64{1'b1}})
  );

  // read data register beside the macro; only reads that are kept, and self-test reads, load it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      keep_q <= 1'b0;
    end else begin
      keep_q <= keep;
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
    .enable(keep_q | bist_read_q),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= macro_dout;
    end
  end

  assign read_data = read_data_q;

  // self-test compare
  assign expected = ({32{2'b01}} & {64{expect_alternate}}) ^ {64{expect_invert}};
  assign bist_mismatch = compare_q & (read_data_q != expected);

endmodule
