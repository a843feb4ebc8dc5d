// Search tile: two halves of 128 words on a two-port 256x32 macro
module ste_sram_search (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        stress,
  input  logic        write,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_clock_enable,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_invert,
  input  logic        bist_alternate,
  input  logic        bist_swap,
  input  logic        expect_invert,
  input  logic        expect_alternate,
  output logic        bist_mismatch
);

  logic        read_q;
  logic        read_clk;
  logic [31:0] dout_a;
  logic [31:0] dout_b;
  logic        bist_port_a;
  logic        bist_read_q;
  logic        bist_clk;
  logic        read_port_a_q;
  logic        compare_q;
  logic [31:0] expected;
  logic [3:0]  observe;
  logic        observe_clk;

  // The nets on the macro's inputs are kept, so that the observe points
  // read the very nets that drive the pins.
  (* keep *)
  logic        enable_a;
  (* keep *)
  logic        macro_write;
  (* keep *)
  logic        read_a;
  (* keep *)
  logic [7:0]  macro_write_addr;
  (* keep *)
  logic [31:0] macro_data;
  (* keep *)
  logic        enable_b;
  (* keep *)
  logic [7:0]  macro_read_addr;
  (* keep *)
  logic        macro_bist_enable;
  (* keep *)
  logic        bist_enable_a;
  (* keep *)
  logic        bist_enable_b;
  (* keep *)
  logic        macro_bist_write;
  (* keep *)
  logic        bist_read;
  (* keep *)
  logic [7:0]  macro_bist_address;
  (* keep *)
  logic [31:0] bist_data;

  // observe points, read only by a scan unload
  (* keep *)
  logic [3:0]  observe_q;

  // Self-test writes go to port A and reads to port B, or the other way round in the passes with
  // bist_swap set. Only one port has an operation in a cycle.
  assign bist_read = bist_access & ~bist_write;
  assign bist_port_a = bist_write ^ bist_swap;
  assign bist_data = ({16{2'b01}} & {32{bist_alternate}}) ^ {32{bist_invert}};
  assign macro_bist_enable = bist_enable;
  assign bist_enable_a = bist_access & bist_port_a;
  assign bist_enable_b = bist_access & ~bist_port_a;
  assign macro_bist_write = bist_write;
  assign macro_bist_address = bist_address;

  // port A writes the free half, port B reads the half in use
  assign enable_a = write | stress;
  assign macro_write = write;
  assign read_a = ~write & stress;
  assign macro_write_addr = write_addr;
  assign macro_data = write_data;
  assign enable_b = read | stress;
  assign macro_read_addr = read_addr;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable_a),
    .A_WEN(macro_write),
    .A_REN(read_a),
    .A_ADDR(macro_write_addr),
    .A_DIN(macro_data),
    .A_DLY(1'b1),
    .A_DOUT(dout_a),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(bist_clk),
    .A_BIST_EN(macro_bist_enable),
    .A_BIST_MEN(bist_enable_a),
    .A_BIST_WEN(macro_bist_write),
    .A_BIST_REN(bist_read),
    .A_BIST_ADDR(macro_bist_address),
    .A_BIST_DIN(bist_data),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(clk),
    .B_MEN(enable_b),
    .B_WEN(1'b0),
    .B_REN(enable_b),
    .B_ADDR(macro_read_addr),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(dout_b),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(bist_clk),
    .B_BIST_EN(macro_bist_enable),
    .B_BIST_MEN(bist_enable_b),
    .B_BIST_WEN(macro_bist_write),
    .B_BIST_REN(bist_read),
    .B_BIST_ADDR(macro_bist_address),
    .B_BIST_DIN(bist_data),
    .B_BIST_BM({32{1'b1}})
  );

  // read register beside the macro, loaded by functional and self-test reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read;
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
      read_port_a_q <= 1'b0;
      compare_q <= 1'b0;
    end else begin
      bist_read_q <= bist_read;
      read_port_a_q <= bist_read & bist_swap;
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
      read_data <= read_port_a_q ? dout_a : dout_b;
    end
  end

  // self-test compare
  assign expected = ({16{2'b01}} & {32{expect_alternate}}) ^ {32{expect_invert}};
  assign bist_mismatch = compare_q & (read_data != expected);

  // Observe points on the macro's inputs, the two background nets standing
  // for the BIST data pins of both ports. The kernel strip shares the write
  // data and the other wrappers the self-test's nets, so every tree also
  // takes a net of this macro alone, or two points would be equal and
  // synthesis would join them.
  // Port A's and port B's self-test enables share the active term, so they
  // go to different trees too.
  // The two background nets go to different trees, because the even pins'
  // net also carries the invert term and their XOR would cancel it.
  assign observe[0] = ^{macro_data[15:0], macro_write_addr[0], bist_data[1]};
  assign observe[1] = ^{macro_data[31:16], macro_write_addr[1]};
  assign observe[2] = ^{macro_write_addr[7:2], macro_read_addr, enable_a, macro_write, read_a, bist_enable_b};
  assign observe[3] = ^{macro_bist_enable, bist_enable_a, macro_bist_write, bist_read,
                        macro_bist_address, bist_data[0], enable_b};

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
