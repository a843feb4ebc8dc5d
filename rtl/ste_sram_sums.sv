// Running sums: Ss and Qs of each lag on a single-port 256x48 macro
module ste_sram_sums (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        stress,
  input  logic        read,
  input  logic [7:0]  read_addr,
  input  logic        write,
  input  logic [7:0]  write_addr,
  input  logic [47:0] write_data,
  output logic [47:0] read_data,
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
  logic [47:0] dout;
  logic        bist_read_q;
  logic        bist_clk;
  logic        compare_q;
  logic [47:0] expected;
  logic [4:0]  observe;
  logic        observe_clk;

  // The nets on the macro's inputs are kept, so that the observe points
  // read the very nets that drive the pins.
  (* keep *)
  logic        macro_enable;
  (* keep *)
  logic        macro_write;
  (* keep *)
  logic        macro_read;
  (* keep *)
  logic [7:0]  addr;
  (* keep *)
  logic [47:0] macro_data;
  (* keep *)
  logic        macro_bist_enable;
  (* keep *)
  logic        macro_bist_access;
  (* keep *)
  logic        macro_bist_write;
  (* keep *)
  logic        bist_read;
  (* keep *)
  logic [7:0]  macro_bist_address;
  (* keep *)
  logic [47:0] bist_data;

  // observe points, read only by a scan unload
  (* keep *)
  logic [4:0]  observe_q;

  // the write wins
  assign access_read = read & ~write;
  assign addr = write ? write_addr : read_addr;
  assign macro_enable = read | write | stress;
  assign macro_write = write;
  assign macro_read = access_read | (stress & ~write);
  assign macro_data = write_data;

  // self-test background, solid or alternating with bit 0 set
  assign macro_bist_enable = bist_enable;
  assign macro_bist_access = bist_access;
  assign macro_bist_write = bist_write;
  assign bist_read = bist_access & ~bist_write;
  assign macro_bist_address = bist_address;
  assign bist_data = ({24{2'b01}} & {48{bist_alternate}}) ^ {48{bist_invert}};

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(macro_enable),
    .A_WEN(macro_write),
    .A_REN(macro_read),
    .A_ADDR(addr),
    .A_DIN(macro_data),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({48{1'b1}}),
    .A_BIST_CLK(bist_clk),
    .A_BIST_EN(macro_bist_enable),
    .A_BIST_MEN(macro_bist_access),
    .A_BIST_WEN(macro_bist_write),
    .A_BIST_REN(bist_read),
    .A_BIST_ADDR(macro_bist_address),
    .A_BIST_DIN(bist_data),
    .A_BIST_BM({48{1'b1}})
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
  assign expected = ({24{2'b01}} & {48{expect_alternate}}) ^ {48{expect_invert}};
  assign bist_mismatch = compare_q & (read_data != expected);

  // Observe points on the macro's inputs, the two background nets standing
  // for the 48 BIST data pins. The other wrappers share the self-test's
  // nets, so every tree also takes a net of this macro alone, or two points
  // would be equal and synthesis would join them.
  // The two background nets go to different trees, because the even pins'
  // net also carries the invert term and their XOR would cancel it.
  assign observe[0] = ^{macro_data[13:0], addr[0], bist_data[1]};
  assign observe[1] = ^{macro_data[27:14], addr[1]};
  assign observe[2] = ^{macro_data[41:28], addr[2]};
  assign observe[3] = ^{macro_data[47:42], addr[7:3], macro_enable, macro_write};
  assign observe[4] = ^{macro_bist_enable, macro_bist_access, macro_bist_write, bist_read, macro_bist_address,
                        bist_data[0], macro_read};

  // in test_mode only
  ste_clock_gate u_observe_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(test_mode),
    .scan_en(scan_en),
    .gated_clk(observe_clk)
  );

  always_ff @(posedge observe_clk or negedge rst_n) begin
    if (!rst_n) begin
      observe_q <= '0;
    end else begin
      observe_q <= observe;
    end
  end

endmodule
